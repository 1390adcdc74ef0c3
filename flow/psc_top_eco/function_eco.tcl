source flow/psc_top/setup.tcl
source flow/psc_top/clock_report.tcl
source flow/psc_top_eco/edits.tcl

read_stage $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed
read_constraints_after_tree
report_stage 5_3_eco_before
report_clock_tree 5_3_eco_before
report_partition_clocks 5_3_eco_before
set arrivals_released [clock_arrivals]

set db [ord::get_db]
set block [ord::get_db_block]

# released layout without its fillers, which the fill stage puts back
set cells_with_fillers [llength [$block getInsts]]
remove_fillers
puts "fillers removed: [expr {$cells_with_fillers - [llength [$block getInsts]]}]"
set released [cell_states]
set pins_released [net_pins]
set wires_released [wire_states]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set clock_cells [clock_tree_cells $clock_ports]
puts "clock tree cells: [dict size $clock_cells]"

# The global routes follow every edit from here on, so that the edited nets alone are routed
# again at the end of the session, with the released route's reserve of a quarter of each layer.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# nets of the change list
set changes [read_change_list $::env(ECO_CHANGES)]
foreach key {nets cells registers endpoints} {
    if {![dict exists $changes $key]} { error "$::env(ECO_CHANGES) has no $key" }
}
set nets {}
set new_nets {}
dict for {key source} [dict get $changes nets] {
    switch -- [dict get $source kind] {
        new {
            dict set nets $key [new_net $key]
            lappend new_nets $key
        }
        pin {
            set iterm [find_iterm [dict get $source inst] [dict get $source pin]]
            if {![$iterm isOutputSignal]} { error "net $key comes from [dict get $source inst]/[dict get $source pin], which is no output" }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net $key]
                lappend new_nets $key
            }
            dict set nets $key [$iterm getNet]
        }
        port {
            # An input is read behind the buffer that stands beside its pin, which every input
            # keeps as its only load.
            set bterm [find_bterm [dict get $source port]]
            if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { error "net $key comes from [$bterm getName], which is no connected input" }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            dict set nets $key $net
        }
        default { error "net $key has a source of unknown kind [dict get $source kind]" }
    }
}

proc change_net {key} {
    if {![dict exists $::nets $key]} { error "the change list uses a net $key that it does not list" }
    return [dict get $::nets $key]
}

# new combinational cells
set added {}
foreach cell [dict get $changes cells] {
    set name [database_name [dict get $cell name]]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "cell $name has an unknown master [dict get $cell master]" }
    if {[barred [$master getName]]} { error "cell $name has a barred master [$master getName]" }
    if {[$block findInst $name] ne "NULL"} { error "cell $name is in the database already" }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin key} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "cell $name ([$master getName]) has no pin $pin" }
        if {[$iterm isOutputSignal] && $key ni $new_nets} { error "cell $name drives $key, which is no new net" }
        $iterm connect [change_net $key]
    }
    dict set added $name [$master getName]
}

# New registers are scan flops from the start, as every flop of the top is. Clock, scan enable
# and scan input are joined once they stand in their place.
set new_flops {}
foreach register [dict get $changes registers] {
    set name [database_name [dict get $register name]]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [dict get $register master] -> base flavour] || ![dict exists $scan_pairs $base]} {
        error "register $name has a master [dict get $register master] without a scan twin"
    }
    set master [$db findMaster [dict get $scan_pairs $base]_ASAP7_75t_$flavour]
    if {[$block findInst $name] ne "NULL"} { error "register $name is in the database already" }
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {D QN} {
        if {![dict exists $register pins $pin]} { error "register $name has no $pin in the change list" }
        set key [dict get $register pins $pin]
        if {$pin eq "QN" && $key ni $new_nets} { error "register $name drives $key, which is no new net" }
        [$inst findITerm $pin] connect [change_net $key]
    }
    dict set added $name [$master getName]
    dict set new_flops $name [dict get $register clock]
}

# end points onto the new logic
set old_nets {}
foreach endpoint [dict get $changes endpoints] {
    set net [change_net [dict get $endpoint net]]
    if {[dict exists $endpoint port]} {
        set term [find_bterm [dict get $endpoint port]]
        if {[$term getIoType] ne "OUTPUT"} { error "end point [$term getName] is no output port" }
    } else {
        set term [find_iterm [dict get $endpoint inst] [dict get $endpoint pin]]
        if {![$term isInputSignal]} { error "end point [dict get $endpoint inst]/[dict get $endpoint pin] is no input" }
    }
    set old [$term getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        $term disconnect
        lappend old_nets $old
    }
    $term connect $net
}
set changed_count [expr {[dict exists $changes changed] ? [llength [dict get $changes changed]] : 0}]
puts "change list: [dict size $nets] nets, [llength [dict get $changes cells]] cells, [dict size $new_flops] registers, [llength [dict get $changes endpoints]] end points, $changed_count changed end points"

# every new net has one driver and some load
foreach key $new_nets {
    set net [dict get $nets $key]
    set drivers 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || !$loads} { error "new net [$net getName] has $drivers drivers and $loads loads" }
}
foreach name [dict keys $added] {
    foreach iterm [signal_iterms [$block findInst $name]] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ni {CLK SE SI}} { error "input $name/$pin is left open" }
    }
}

lassign [remove_dead_logic $old_nets $clock_cells] removed removed_nets
puts "cells that drove nothing after the change: [llength $removed], nets: [llength $removed_nets]"
foreach cell $removed { puts "  removed [lindex $cell 0] ([lindex $cell 1])" }

# The leaves of the clock tree below the source of each new flop. A leaf takes new flops up to
# a quarter of its own flops, and the next nearest leaf the rest, because a group of new flops on
# one leaf clocks the leaf's released flops late: 16 counter bits on a leaf of 13 flops moved
# them by 10.5 ps at the slow corner and 5.5 ps at the fast one.
set leaf_share 0.25
set leaves_of {}
set source_of {}
foreach {name clock} $new_flops {
    switch -- [dict get $clock kind] {
        pin { set source [[find_iterm [dict get $clock inst] [dict get $clock pin]] getNet] }
        port { set source [[find_bterm [dict get $clock port]] getNet] }
        default { error "register $name has a clock of unknown kind [dict get $clock kind]" }
    }
    if {$source eq "NULL"} { error "the clock source of register $name has no net" }
    if {![dict exists $leaves_of [$source getName]]} {
        set leaves [clock_leaves $source]
        if {![llength $leaves]} { error "the clock source [$source getName] of register $name reaches no flop" }
        dict set leaves_of [$source getName] $leaves
    }
    dict set source_of $name [$source getName]
}

# Start places: each new cell at the mean of the pins that it connects to, an input at its
# driver, an output at its loads and a new flop's clock at the nearest point of the leaf that
# it is to take. Released pins stand fixed. New cells count from the second pass on, where
# the first gave them a place.
set places {}
for {set pass 0} {$pass < 4} {incr pass} {
    set taken {}
    foreach name [dict keys $added] {
        set inst [$block findInst $name]
        set points {}
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
                if {[dict exists $added [$other_inst getName]]} {
                    if {[dict exists $places [$other_inst getName]]} { lappend points [dict get $places [$other_inst getName]] }
                } else {
                    lassign [$other getAvgXY] found x y
                    if {$found} { lappend points [list $x $y] }
                }
            }
            foreach bterm [$net getBTerms] {
                if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]} { lappend points [bterm_center $bterm] }
            }
        }
        if {[dict exists $source_of $name] && [dict exists $places $name]} {
            lassign [nearest_leaf {*}[dict get $places $name] [dict get $leaves_of [dict get $source_of $name]] $taken $leaf_share] \
                leaf distance point
            if {$leaf ne ""} {
                dict incr taken [$leaf getName]
                lappend points $point
            }
        }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

set core [$block getCoreArea]
foreach name [dict keys $added] {
    if {![dict exists $places $name]} { error "new cell $name connects to no placed pin" }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [dict get $places $name] x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
legalize_new_cells $released

# Each new flop takes the nearest leaf with room below its clock source and joins the scan
# chain of its clock behind the nearest flop on that leaf. A synchronizer's first stage keeps its
# second stage behind it, and a chain's last flop stays last, so that every chain keeps its ends
# and its ports.
set chains {}
set headers {}
set channel [open [file dirname $::env(ECO_START)]/reports/scan_chains_cts.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
        dict set headers $chain [list $clock $length]
        dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    } elseif {[string trim $line] ne ""} {
        error "unparsed line in the released scan chain record: $line"
    }
}
close $channel
set chain_of {}
dict for {chain names} $chains {
    foreach name $names { dict set chain_of $name $chain }
}

set leaf_added {}
set joined {}
foreach name [dict keys $new_flops] {
    set inst [$block findInst $name]
    set leaves [dict get $leaves_of [dict get $source_of $name]]
    lassign [center $inst] x y
    lassign [nearest_leaf $x $y $leaves $leaf_added $leaf_share] best best_distance
    if {$best eq ""} { error "register $name: every leaf below [dict get $source_of $name] has taken its share of new flops" }
    [$inst findITerm CLK] connect $best
    dict incr leaf_added [$best getName]

    # neighbour on the leaf
    set root [clock_root $best]
    set previous ""
    foreach flop [dict get $leaves $best] {
        set flop_name [$flop getName]
        if {![dict exists $chain_of $flop_name] || [string match $sync_first_stage $flop_name]} continue
        set chain [dict get $chain_of $flop_name]
        if {[lindex [dict get $chains $chain] end] eq $flop_name} continue
        lassign [center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$previous eq "" || $distance < $previous_distance} {
            set previous $flop
            set previous_distance $distance
        }
    }
    if {$previous eq ""} { error "register $name: leaf [$best getName] has no flop that a new flop may follow in its chain" }
    set chain [dict get $chain_of [$previous getName]]
    if {[lindex [dict get $headers $chain] 0] ne $root} {
        error "register $name is clocked from $root, but its neighbour [$previous getName] is in chain $chain of [lindex [dict get $headers $chain] 0]"
    }

    # The new flop goes between the previous flop and the stage behind it. The part of the old
    # scan path that serves it alone, delay cells included, moves behind the new flop, so that
    # the hold cells of the step to the next stage stay where they are needed.
    set previous_output [[$previous findITerm QN] getNet]
    lassign [scan_path $previous_output] kind path
    set names [dict get $chains $chain]
    set index [lsearch -exact $names [$previous getName]]
    if {$kind ni {flop part}} { error "chain $chain ends behind [$previous getName], which the record does not show" }
    if {$kind eq "flop" && [[[lindex $path end] getInst] getName] ne [lindex $names $index+1]} {
        error "chain $chain runs from [$previous getName] to [[[lindex $path end] getInst] getName], where the record has [lindex $names $index+1]"
    }
    set cut [lindex $path end]
    for {set i [expr {[llength $path] - 2}]} {$i >= 0} {incr i -1} {
        set output [[[lindex $path $i] getInst] findITerm Y]
        if {[llength [[$output getNet] getITerms]] != 2 || [llength [[$output getNet] getBTerms]]} break
        set cut [lindex $path $i]
    }
    $cut disconnect
    $cut connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $previous_output
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    dict set chains $chain [linsert $names $index+1 $name]
    dict set chain_of $name $chain
    dict set joined $name [list $chain [$best getName] [$previous getName] $best_distance]
}

# the chain record that the checks read, with the new flops in place
file mkdir $build_dir/reports
set record [open $build_dir/reports/scan_chains_cts.txt w]
dict for {chain names} $chains {
    puts $record "chain $chain clock [lindex [dict get $headers $chain] 0] length [llength $names]"
    foreach name $names { puts $record "  $name" }
}
close $record

global_connect
check_supplies

# The change is routed first and repaired on its extracted wires afterwards, because before the
# route the new nets would have no parasitics beside the extracted released ones.
lassign [route_touched_nets $pins_released $build_dir/reports/5_3_eco_drc.rpt] rerouted violations
if {$violations > 0} {
    save_stage 5_3_eco
    error "detailed routing of the changed nets left $violations violations, listed in $build_dir/reports/5_3_eco_drc.rpt"
}

# repair where the extracted layout misses: setup or hold at any scene, or a limit
extract_routed
read_constraints_after_tree
set limits [limit_violations]
set setup [worst_slack max]
set hold [worst_slack min]
puts "extracted after the change: worst setup $setup ps, worst hold $hold ps, limit violations $limits"
if {$setup < 0 || $hold < 0 || $limits} {
    set pins_routed [net_pins]
    set held [hold_released $released $clock_cells $rerouted]
    set setup_margin 0
    set hold_margin 2
    set input_hold_margin 2
    global_route -start_incremental
    if {$limits} { repair_design }
    if {$setup < 0} { repair_timing -setup -setup_margin $setup_margin }
    repair_hold $hold_margin $input_hold_margin 0
    release_held $held
    legalize_new_cells $released
    global_connect
    check_supplies
    lassign [route_touched_nets $pins_routed $build_dir/reports/5_3_eco_repair_drc.rpt] repair_rerouted violations
    lappend rerouted {*}$repair_rerouted
    if {$violations > 0} {
        save_stage 5_3_eco
        error "detailed routing after the repair left $violations violations, listed in $build_dir/reports/5_3_eco_repair_drc.rpt"
    }
}
save_stage 5_3_eco

extract_routed
read_constraints_after_tree
check_top_constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 5_3_eco
report_interfaces 5_3_eco
report_clock_tree 5_3_eco
report_partition_clocks 5_3_eco
report_threshold_share 5_3_eco
set setup [worst_slack max]
set hold [worst_slack min]
set limits [limit_violations]

# clock arrival at the released clock pins, latest at the slow corner and earliest at the fast one
set arrivals_final [clock_arrivals]
set ranked {}
set over 0
dict for {pin before} $arrivals_released {
    if {![dict exists $arrivals_final $pin]} continue
    set late [expr {[lindex [dict get $arrivals_final $pin] 0] - [lindex $before 0]}]
    set early [expr {[lindex [dict get $arrivals_final $pin] 1] - [lindex $before 1]}]
    set size [expr {max(abs($late), abs($early))}]
    if {$size > 1.0} { incr over }
    lappend ranked [list $size $late $early $pin]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set channel [open $build_dir/reports/5_3_eco_clock_arrivals.rpt w]
puts $channel "released clock pins: [llength $ranked], changed by over 1 ps: $over"
puts $channel [format "%9s %9s  %s" "late ps" "early ps" "clock pin"]
foreach entry [lrange $ranked 0 29] { puts $channel [format "%+9.2f %+9.2f  %s" {*}[lrange $entry 1 end]] }
close $channel

# cells added, removed and resized against the released layout
set final [cell_states]
set added_names [lsort [lmap name [dict keys $final] { if {[dict exists $released $name]} continue; set name }]]
set removed_names [lsort [lmap name [dict keys $released] { if {[dict exists $final $name]} continue; set name }]]
set resized {}
dict for {name state} $final {
    if {[dict exists $released $name] && [lindex [dict get $released $name] 0] ne [lindex $state 0]} {
        lappend resized "$name [lindex [dict get $released $name] 0] [lindex $state 0]"
    }
}
foreach name $added_names { puts "added $name ([lindex [dict get $final $name] 0])" }
foreach {file names} [list eco_added.txt $added_names eco_removed.txt $removed_names] {
    set channel [open $build_dir/reports/$file w]
    foreach name $names { puts $channel $name }
    close $channel
}

# nets whose wires changed although their pins did not, which the routers moved to make way
set wires_final [wire_states]
set rerouted [lsort -unique $rerouted]
set routed_again {}
foreach name $rerouted { dict set routed_again $name 1 }
set moved_nets {}
dict for {name wire} $wires_released {
    if {![dict exists $wires_final $name] || [dict exists $routed_again $name] || [dict get $wires_final $name] eq $wire} continue
    lappend moved_nets $name
}
set moved_clock_nets [lmap name $moved_nets { if {[[$block findNet $name] getSigType] ne "CLOCK"} continue; set name }]
set rerouted_clock_nets [lmap name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set name
}]
foreach {file names} [list eco_rerouted.txt $rerouted eco_moved_wires.txt $moved_nets] {
    set channel [open $build_dir/reports/$file w]
    foreach name $names { puts $channel $name }
    close $channel
}

set lines {}
lappend lines "cells added: [llength $added_names] ([dict size $added] from the change list, [expr {[llength $added_names] - [dict size $added]}] from repair)"
lappend lines [format "after the change: worst setup %.1f ps, worst hold %.1f ps, limit violations %d" $setup $hold $limits]
lappend lines "cells removed: [llength $removed_names]"
lappend lines "cells resized: [llength $resized]"
foreach entry $resized { lappend lines "  $entry" }
lappend lines "nets removed: [llength $removed_nets]"
lappend lines "nets routed again: [llength $rerouted], [llength $rerouted_clock_nets] of them clock nets: [join $rerouted_clock_nets { }]"
lappend lines "nets whose wires the routers moved: [llength $moved_nets], [llength $moved_clock_nets] of them clock nets: [join $moved_clock_nets { }]"
lappend lines [format "clock arrival at %d released clock pins: %d changed by over 1 ps, most %+.2f ps late and %+.2f ps early at %s" \
    [llength $ranked] $over {*}[lrange [lindex $ranked 0] 1 end]]
lappend lines "new flops: [dict size $joined]"
dict for {name entry} $joined {
    lassign $entry chain leaf previous distance
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set position [expr {[lsearch -exact [dict get $chains $chain] $name] + 1}]
    lappend lines [format "  %s chain %d position %d of %d behind %s, leaf %s %.1f um away, at %.3f %.3f" $name $chain \
        $position [llength [dict get $chains $chain]] $previous $leaf $distance [microns $x] [microns $y]]
}
set channel [open $build_dir/reports/5_3_eco_changes.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
