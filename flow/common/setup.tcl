set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# The layout tool's own additions to OpenROAD's commands are defined in the file that
# LAYOUT_EXTENSIONS names; without it, the scripts run OpenROAD's commands alone.
if {[info exists ::env(LAYOUT_EXTENSIONS)] && $::env(LAYOUT_EXTENSIONS) ne ""} {
    source $::env(LAYOUT_EXTENSIONS)
}

# kit views: both threshold flavours, the slow, typical and fast corners; the typical one
# serves only sessions that load it alone
set lib_dir $platform_dir/lib/NLDM
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set corner_tags {slow SS typical TT fast FF}
foreach {corner tag} $corner_tags {
    set libs($corner) {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libs($corner) {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
        }
    }
}

# the macros have a typical view only, which serves both corners
set macro_lefs {}
foreach macro $::env(MACROS) {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    foreach {corner tag} $corner_tags { lappend libs($corner) $lib_dir/$macro.lib }
}

proc read_libraries {} {
    foreach lib [lsort -unique [concat $::libs(slow) $::libs(fast)]] { read_liberty $lib }
    set_dont_use $::env(DONT_USE)
}

proc read_netlist {netlist top} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_libraries
    read_verilog $netlist
    link_design $top
}

proc read_stage {odb} {
    read_libraries
    read_db $odb
}

# a query pattern that finds nothing stops the run, so that no constraint is lost to a renamed
# port or cell
proc strict_queries {on} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {$on} {
            rename ::$query ::loose_$query
            proc ::$query {args} [string map [list QUERY $query] {
                set found [::loose_QUERY {*}$args]
                if {"-quiet" in $args || "-of_objects" in $args} { return $found }
                set options {}
                set patterns {}
                for {set i 0} {$i < [llength $args]} {incr i} {
                    set word [lindex $args $i]
                    if {$word eq "-filter"} {
                        lappend options $word [lindex $args [incr i]]
                    } elseif {[string match -* $word]} {
                        lappend options $word
                    } else {
                        lappend patterns {*}$word
                    }
                }
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY {*}$options $pattern]]} { error "QUERY $pattern matches nothing" }
                }
                return $found
            }]
        } else {
            rename ::$query {}
            rename ::loose_$query ::$query
        }
    }
}

# modes and scenes: setup at the slow corner, hold at both
proc read_constraints {} {
    strict_queries 1
    foreach mode {func shift} {
        read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    }
    strict_queries 0
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $::libs($corner)
        }
    }
    set_mode func
    source $::platform_dir/setRC.tcl
}

proc check_constraints {} {
    foreach mode {func shift} {
        set_mode $mode
        if {![check_setup -verbose]} { error "constraints of mode $mode are incomplete" }
    }
    set_mode func
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc report_stage {name} {
    set report $::build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    with_output_to_variable text {
        report_design_area
        report_tns -digits 1
        foreach {scene side} {func_slow max shift_slow max func_fast min shift_fast min} {
            puts "worst $side slack of $scene"
            report_checks -path_delay $side -scenes $scene -format slack_only -digits 1
        }
        report_checks -path_delay max -group_path_count 20 -scenes func_slow -format end
        report_checks -path_delay max -group_path_count 5 -scenes func_slow -fields {fanout capacitance slew}
    }
    set channel [open $report w]
    puts $channel $text
    close $channel
    puts $text
}

# cells by threshold flavour, taps and macros aside
proc report_threshold_share {name} {
    set counts {L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
        if {[regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} { dict incr counts $flavour }
    }
    set total [expr {[dict get $counts L] + [dict get $counts SL]}]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set text [format "cells %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts SL] $share]
    set channel [open $::build_dir/reports/$name.vt.rpt w]
    puts $channel $text
    close $channel
    puts $text
    if {$share > 25.0} { error "SLVT share $share% is over 25%" }
}

# every supply pin of every cell on a net of its kind
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
}

# insertion delay and skew for each scene, and the worst slew at a register clock pin over all
# loaded corners, which is that of the slowest
proc report_clock_tree {name} {
    set report $::build_dir/reports/$name.clock.rpt
    file mkdir [file dirname $report]
    with_output_to_variable text {
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            puts "scene $scene"
            report_clock_latency -scenes $scene -digits 1
            report_clock_skew -scenes $scene -digits 1
        }
        set worst 0.0
        set worst_pin ""
        foreach pin [all_registers -clock_pins] {
            if {[get_property [get_property $pin instance] is_macro]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "worst register clock pin slew %.1f ps at %s" $worst $worst_pin]
    }
    set channel [open $report w]
    puts $channel $text
    close $channel
    puts $text
    return $worst
}

# Behind a built tree the constraints are read once more, so that the port budgets count from
# the tree's mean register arrival at every scene.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    strict_queries 1
    foreach mode {func shift} {
        read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    }
    strict_queries 0
    set_mode func
}

# Hold repair in two passes. Paths between registers are repaired to the margin. Paths from
# inputs are repaired to their own margin, or left as they are where none is given, because their
# minimum input delay of 0 already leaves out the clock-to-output of the top's register, and
# their window between hold at the fast corner and setup at the slow one is only a few
# picoseconds wide. A pass runs only where some end misses its margin, because the repair
# also pads ends that meet hold narrowly, which costs the port paths setup.
proc worst_hold_slack {} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc repair_hold {margin input_margin} {
    foreach mode {func shift} {
        set_mode $mode
        set_false_path -hold -from [all_inputs -no_clocks]
    }
    set_mode func
    set worst [worst_hold_slack]
    puts "worst hold slack between registers: $worst"
    if {$worst ne "" && $worst < $margin} {
        repair_timing -hold -hold_margin $margin -max_buffer_percent 40
    }
    foreach mode {func shift} {
        set_mode $mode
        unset_path_exceptions -hold -from [all_inputs -no_clocks]
    }
    set_mode func
    set worst [worst_hold_slack]
    puts "worst hold slack: $worst"
    if {$input_margin ne "" && $worst ne "" && $worst < $input_margin} {
        if {[llength [info commands repair_missed_hold]]} {
            repair_missed_hold $input_margin 40
        } else {
            repair_timing -hold -hold_margin $input_margin -max_buffer_percent 40
        }
    }
}

# violations that the router's report lists
proc route_violations {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} { incr count }
        }
        close $channel
    }
    puts "router violations: $count"
    return $count
}

# Every input keeps one buffer of its own beside its pin, which sign-off asks for and which the
# repairs would otherwise take out on the paths that they speed up. A port found without one
# gets a new buffer, and all of them are held against later changes.
proc keep_port_buffers {buffer_master} {
    set block [ord::get_db_block]
    set added 0
    set held 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
                -buffer_name port_buffer -net_name port_buffered
            incr added
        }
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
            incr held
        }
    }
    puts "port buffers: $added added, $held held"
}
