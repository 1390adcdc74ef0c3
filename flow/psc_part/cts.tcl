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
# registers that drive their inputs. Their clock entries leave the net here and join the register
# tree once it stands.
set block [ord::get_db_block]
set bank_entries {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set entry [clock_entry [$inst findITerm clk]]
    $entry disconnect
    lappend bank_entries $inst $entry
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

# Each bank is clocked through a buffer of its own beside its clock entry, fed from the root net
# of the tree. Its clock pin lies at the north end of the bank, 110 to 170 um from the root, and
# the wire there takes some 75 ps at FF, so the bank gets its clock no sooner than the registers
# that launch its write data, behind the entry gates at the end of the tree. The bank holds its
# inputs for 50 ps. The register tree therefore hangs from the root net through added buffers
# beside the root buffer, one at a time, until every path into the banks keeps the tree stage's
# hold margin at both corners. Every register takes the same delay, so the skew between them and
# the partition's timing view keep their shape. The bank's 25 fF clock pin stays off the leaves.
set dbu [$block getDbUnitsPerMicron]
set root_net [[[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm Y] getNet]
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set root_driver [$iterm getInst] }
}
lassign [$root_driver getLocation] root_x root_y

set bank_clock_buffer BUFx6f_ASAP7_75t_SL
set bank_gate ICGx5_ASAP7_75t_SL
set bank_buffers {}
foreach {bank entry} $bank_entries {
    set location [place_macro_gate $bank $entry $bank_gate]
    $entry connect $root_net
    set inst [$entry getInst]
    set buffer [insert_buffer -buffer_cell $bank_clock_buffer \
        -load_pins [get_pins [$inst getName]/[[$entry getMTerm] getName]] \
        -location $location -buffer_name [$bank getName].clock_buffer -net_name [$bank getName].clock]
    lappend bank_buffers [[sta::sta_to_db_inst $buffer] getName]
    keep_macro_gate $entry
    puts "bank clock entry [$inst getName]/[[$entry getMTerm] getName] fed from the root net [$root_net getName]"
}

set bank_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lappend bank_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name != clk"]
}
proc bank_hold {} {
    estimate_parasitics -placement
    set path [lindex [find_timing_paths -path_delay min -to $::bank_inputs \
        -scenes {func_fast shift_fast func_slow shift_slow}] 0]
    return [get_property $path slack]
}

set register_root_buffer BUFx16f_ASAP7_75t_SL
set register_root_margin 8
set register_net $root_net
set levels 0
while {$levels < 3 && [bank_hold] < $register_root_margin} {
    set loads {}
    foreach iterm [$register_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $bank_buffers} continue
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set root_buffer [insert_buffer -buffer_cell $register_root_buffer -load_pins $loads \
        -location [list [expr {double($root_x) / $dbu + 2.0 * ($levels + 1)}] [expr {double($root_y) / $dbu}]] \
        -buffer_name clkbuf_register_root -net_name clknet_register_root]
    set register_net [[[sta::sta_to_db_inst $root_buffer] findITerm Y] getNet]
    incr levels
}
puts [format "register tree behind %d added root buffers, worst hold into the banks %.1f ps" $levels [bank_hold]]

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

restitch_in_clock_order $build_dir/reports/scan_chains.txt $build_dir/reports/scan_chains_cts.txt \
    $scan_chain_end_excludes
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

# The setup repair keeps every cell's threshold. Once any end falls under its aim, its first pass
# sizes all cells for slack and area, and a swap to SLVT costs no area, so it would move over a
# thousand cells to SLVT, nearly all on paths with 80 ps or more to spare.
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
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
