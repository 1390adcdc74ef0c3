source flow/psc_top/setup.tcl
source flow/psc_top/clock_report.tcl

# extraction for timing, with the layout tool's coupling setting where it has one
proc extract_routed {} {
    if {[llength [info commands extract_for_timing]]} {
        extract_for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    } else {
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    }
}

read_stage $build_dir/5_2_route.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed
read_constraints_after_tree
report_stage 5_3_eco_before
set partition_offset [report_partition_clocks 5_3_eco_before]

# The routed top is repaired only where the extracted wires miss: setup or hold at any scene, or
# a slew, capacitance or fanout limit. Otherwise the routed database stands as it is.
proc worst_slack {side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The hold margins cover the 3.3 ps by which hold on the extracted wires here can read better than
# at sign-off, so a routed top whose hold is positive but under them is repaired too.
set hold_margin 4
set input_hold_margin 4
count_input_hold_from_partitions $partition_offset $input_hold_margin

with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_violations [regexp -all {\(VIOLATED\)} $limits]
set setup [worst_slack max]
set hold [worst_slack min]
puts "extracted: worst setup $setup ps, worst hold $hold ps, limit violations $limit_violations"

if {$setup < 0 || $hold < $hold_margin || $limit_violations} {
    # each net by its pins, their cells and places, so that the nets the repair touches are found
    proc net_pins {} {
        set pins {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            set list {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
            }
            dict set pins [$net getName] [lsort $list]
        }
        return $pins
    }
    set block [ord::get_db_block]
    set pins_before [net_pins]
    set masters_before {}
    foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

    set setup_margin 0
    global_route -start_incremental
    if {$limit_violations} { repair_design }
    if {$setup < 0} { repair_timing -setup -setup_margin $setup_margin }
    repair_hold $hold_margin $input_hold_margin 0

    # only new and resized cells move
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    global_connect
    check_supplies

    # the nets whose pins changed or moved lose their wires and are routed again
    set touched 0
    dict for {name list} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "nets routed again: $touched"
    global_route -end_incremental

    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
    set violations [route_violations $build_dir/reports/5_3_eco_drc.rpt]
} else {
    set violations 0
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
if {$violations > 0} { error "detailed routing left $violations violations" }
