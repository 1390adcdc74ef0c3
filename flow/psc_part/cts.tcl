source flow/common/setup.tcl
source flow/psc_part/settings.tcl

read_stage $build_dir/3_3_detail.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_port_buffers BUFx6f_ASAP7_75t_SL

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 and M6 (19 and
# 12 ohm/um), so the estimate follows M5.
set_wire_rc -clock -layer M5

# The tree builder would put the banks on a macro tree of their own, clocked apart from the
# registers that drive their inputs. Their clock pins leave the net here and join the register
# tree once it stands.
set block [ord::get_db_block]
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend bank_pins $pin
}

# The tree is built of SLVT buffers. Port paths are launched or captured at the mean arrival
# without common clock path, so the 5% derates cost a tenth of the insertion delay on every one
# of them, at hold as well as at setup. SLVT took the tree from 225 to 200 ps at the slow corner,
# which left room for the hold cells of the inputs.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_slew 50
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr root_only]
if {[llength [info commands bounded_clock_tree]]} {
    bounded_clock_tree $clock_max_skew $clock_max_slew {*}$tree_options
} else {
    clock_tree_synthesis {*}$tree_options
}

# Each bank is clocked through a buffer of its own beside its pin, fed from the nearest net of
# the tree that drives clock gates and lies ahead of every gate. The bank then takes its clock
# about one gate delay before the registers, which covers most of its 50 ps hold and keeps its
# 25 fF clock pin off the register leaves.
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

set bank_clock_buffer BUFx6f_ASAP7_75t_SL
foreach pin $bank_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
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
    $pin connect $best
    set bank [$pin getInst]
    set box [$bank getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1.0 : -2.0}]
    set location [list [expr {$pin_x / 1000.0 + $side}] [expr {$pin_y / 1000.0 - 0.5}]]
    insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins [$bank getName]/clk] \
        -location $location -buffer_name [$bank getName].clock_buffer -net_name [$bank getName].clock
    puts [format "bank %s clocked from %s, %.1f um from its pin" [$bank getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}

# Output registers launch into 150 ps of the period counted from the mean register arrival, and
# the tree builder gave their leaves small buffers that clock them behind the mean. The leaf
# buffers of output registers are sized up, so that these registers clock at or ahead of the
# mean. Their inputs come from the banks and the lane with most of the period to spare.
set strong_leaf_buffer BUFx12f_ASAP7_75t_SL
proc output_register {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [$driver getMaster]
        if {[$master isSequential]} { return $driver }
        if {![regexp {^(BUF|INV)} [$master getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set register [output_register [$bterm getNet]]
    if {$register eq "" || [string match ICG* [[$register getMaster] getName]]} continue
    set clock_net [[$register findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            dict set leaves [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
set strong [[ord::get_db] findMaster $strong_leaf_buffer]
dict for {name leaf} $leaves {
    if {[[$leaf getMaster] getWidth] < [$strong getWidth]} { $leaf swapMaster $strong }
}
puts "leaf buffers of output registers: [dict size $leaves], now $strong_leaf_buffer or larger"
detailed_placement
report_cts

# port budgets against the mean register arrival of the tree, once its wires are estimated
estimate_parasitics -placement
read_constraints_after_tree
report_clock_tree 4_1_cts_tree
report_stage 4_1_cts_tree

# Setup first, then hold at both corners with a margin for what the top's flat timing adds
# inside the block (4 to 6 ps) and for the routed wires. Paths from inputs wait for the global
# routes, because hold cells placed on estimated wires can overshoot their narrow window.
set setup_margin 10
set hold_margin 8
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin ""
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_constraints
report_stage 4_1_cts
report_clock_tree 4_1_cts
report_threshold_share 4_1_cts
save_stage 4_1_cts
