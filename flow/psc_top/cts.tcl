source flow/psc_top/setup.tcl
source flow/psc_top/clock_report.tcl

read_stage $build_dir/3_3_detail.odb
read_typical_libraries
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Ports clear of the supply straps. The pins were placed before the grid, and some M5 and M6 pins
# at the die edge lie on or beside an M5 or M6 strap, which the router can't mend. Each such pin
# moves to the nearest track of its own layer, or else of the other pin layer of its direction,
# where it keeps its distance from every strap and two tracks from every other pin of that layer.
set block [ord::get_db_block]
set strap_clearance [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc touches_strap {layer x1 y1 x2 y2} {
    if {![dict exists $::straps $layer]} { return 0 }
    set clear $::strap_clearance
    foreach strap [dict get $::straps $layer] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$x1 - $clear < $sx2 && $x2 + $clear > $sx1 && $y1 - $clear < $sy2 && $y2 + $clear > $sy1} { return 1 }
    }
    return 0
}

proc near_pin {name layer x1 y1 x2 y2 distance} {
    if {![dict exists $::pin_boxes $layer]} { return 0 }
    foreach entry [dict get $::pin_boxes $layer] {
        lassign $entry other ox1 oy1 ox2 oy2
        if {$other eq $name} continue
        if {$x1 - $distance < $ox2 && $x2 + $distance > $ox1 && $y1 - $distance < $oy2 && $y2 + $distance > $oy1} { return 1 }
    }
    return 0
}

# a pin's size on a layer, as the pin placer drew it there
proc pin_size {layer} {
    lassign [lindex [dict get $::pin_boxes $layer] 0] name x1 y1 x2 y2
    return [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

proc free_place {name layer x1 y1 x2 y2 steps} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set pitch [expr {$vertical ? [$tech_layer getPitchX] : [$tech_layer getPitchY]}]
    lassign [pin_size $layer] width height
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    # The pin keeps its outer edge on the die edge. The pin is drawn half its size, rounded up,
    # on each side of its centre, so an odd size is halved upwards here too, or the pin would
    # reach 1 nm past the die.
    set die [[ord::get_db_block] getDieArea]
    if {$vertical} {
        set half [expr {($height + 1) / 2}]
        set cy [expr {$y1 == [$die yMin] ? [$die yMin] + $half : [$die yMax] - $half}]
    } else {
        set half [expr {($width + 1) / 2}]
        set cx [expr {$x1 == [$die xMin] ? [$die xMin] + $half : [$die xMax] - $half}]
    }
    for {set step 0} {$step <= $steps} {incr step} {
        foreach sign {1 -1} {
            set shift [expr {$sign * $step * $pitch}]
            set nx [expr {$vertical ? $cx + $shift : $cx}]
            set ny [expr {$vertical ? $cy : $cy + $shift}]
            set box [list [expr {$nx - $width / 2}] [expr {$ny - $height / 2}] [expr {$nx + $width / 2}] [expr {$ny + $height / 2}]]
            if {[touches_strap $layer {*}$box] || [near_pin $name $layer {*}$box [expr {2 * $pitch - $width - 1}]]} continue
            return [list $nx $ny $width $height]
        }
    }
    return ""
}

set moved 0
foreach {vertical layers} [list 1 $vertical_pin_layers 0 $horizontal_pin_layers] {
    foreach layer $layers {
        if {![dict exists $pin_boxes $layer]} continue
        foreach entry [dict get $pin_boxes $layer] {
            lassign $entry name x1 y1 x2 y2
            if {![touches_strap $layer $x1 $y1 $x2 $y2]} continue
            set place ""
            foreach target [concat [list $layer] [lsearch -all -inline -not $layers $layer]] {
                set place [free_place $name $target $x1 $y1 $x2 $y2 300]
                if {$place ne ""} break
            }
            if {$place eq ""} { error "no free track for port $name clear of the straps" }
            lassign $place nx ny width height
            place_pin -pin_name $name -layer $target -location [list [microns $nx] [microns $ny]] \
                -pin_size [list [microns $width] [microns $height]]
            set index [lsearch -index 0 [dict get $pin_boxes $layer] $name]
            dict set pin_boxes $layer [lreplace [dict get $pin_boxes $layer] $index $index]
            dict lappend pin_boxes $target [list $name [expr {$nx - $width / 2}] [expr {$ny - $height / 2}] \
                [expr {$nx + $width / 2}] [expr {$ny + $height / 2}]]
            puts [format "port %s moved from %s at %.3f %.3f to %s at %.3f %.3f, clear of the straps" $name $layer \
                [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]] $target [microns $nx] [microns $ny]]
            incr moved
        }
    }
}
puts "ports moved clear of the straps: $moved"

# Every input that switches gets a buffer of its own beside its pin. The placement's port
# buffering left pix_ready straight on logic, so such inputs get one here.
set port_buffer BUFx3_ASAP7_75t_SL
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set die [$block getDieArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max([$box yMin], [$die yMin] + $inset), [$die yMax] - $inset)}]
    set name port_[regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
        -buffer_name $name -net_name $name
    puts "input [$bterm getName] buffered beside its pin"
}

# The platform estimates clock wires at 51 ohm/um, but the trees are routed on M5 to M7, so the
# estimate follows M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree builder would put the mesh SRAMs on a macro tree of their own beside the partitions,
# clocked apart from the registers around them. Their clock entries leave the net here and join
# the register tree once it stands.
set sram_entries {}
foreach numbered [numbered_insts $sram_master] {
    set entry [clock_entry [[lindex $numbered 1] findITerm clk]]
    $entry disconnect
    lappend sram_entries [lindex $numbered 1] $entry
}

# The partitions stay on the tree as sinks with the insertion delay of their timing view, so the
# builder clocks each partition pin early by the partition's own tree. The tree is built of SLVT
# buffers, like the partition's, so that both trees scale alike from corner to corner and the
# registers on both sides of a partition edge stay together at the fast corner too.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_slew 50
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
if {[llength [info commands bounded_clock_tree]]} {
    bounded_clock_tree $clock_max_skew $clock_max_slew {*}$tree_options
} else {
    clock_tree_synthesis {*}$tree_options
}

# Each SRAM is clocked through a buffer of its own beside its clock entry, fed from the nearest net
# of the register tree that drives clock gates and has no gate ahead of it. The SRAM then takes its
# clock about when the registers behind those gates do, and its 25 fF clock pin stays off their
# leaves.
proc ungated {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [expr {[$net getName] eq "clk"}] }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

set gate_nets {}
foreach net [$block getNets] {
    set driver ""
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr gates
        }
    }
    if {$driver ne "" && $gates && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
        lappend gate_nets $net $driver
    }
}

set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_gate ICGx5_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
foreach {sram entry} $sram_entries {
    set location [place_macro_gate $sram $entry $sram_gate]
    set pin_x [expr {round([lindex $location 0] * $dbu)}]
    set pin_y [expr {round([lindex $location 1] * $dbu)}]
    set best ""
    set best_distance 0
    foreach {net driver} $gate_nets {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $entry connect $best
    set inst [$entry getInst]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/[[$entry getMTerm] getName]] \
        -location $location -buffer_name [$sram getName].clock_buffer -net_name [$sram getName].clock
    keep_macro_gate $entry
    puts [format "%s/%s clocked from %s, %.1f um from it" [$inst getName] [[$entry getMTerm] getName] [$best getName] \
        [microns $best_distance]]
}

restitch_in_clock_order $build_dir/reports/scan_chains.txt $build_dir/reports/scan_chains_cts.txt $sync_first_stage
detailed_placement
report_cts

# port budgets against the mean register arrival of the tree, once its wires are estimated
estimate_parasitics -placement
read_constraints_after_tree
report_clock_tree 4_1_cts_tree
report_partition_clocks 4_1_cts_tree
report_stage 4_1_cts_tree

# Setup first, then hold at both corners, with a margin for the routed wires on paths between
# registers and on paths from inputs.
set setup_margin 10
set hold_margin 5
set input_hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $input_hold_margin
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_top_constraints
report_stage 4_1_cts
report_interfaces 4_1_cts
report_clock_tree 4_1_cts
report_partition_clocks 4_1_cts
report_threshold_share 4_1_cts
save_stage 4_1_cts

set clock_slew_limit 60
define_typical_scene
estimate_parasitics -placement
report_typical_clock_slew 4_1_cts $clock_slew_limit
