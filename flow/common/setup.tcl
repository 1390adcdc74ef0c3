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

# a cell that the dont-use list bars, which a swap of masters must not bring in either
proc barred {master_name} {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $master_name]} { return 1 }
    }
    return 0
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

# The spare flip-flops' clocks are tied low, so that they alone are unclocked.
proc spare_clock_pin {name} {
    string match spare_c*_flop/CLK $name
}

proc check_setup_clean {what} {
    with_output_to_variable text { check_setup -verbose }
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
        if {[regexp {^\s+(\S+)$} $line -> name] && [string match "unclocked register*" $kind] && [spare_clock_pin $name]} continue
        if {[string trim $line] ne ""} { error "$what: $line" }
    }
}

proc check_constraints {} {
    foreach mode {func shift} {
        set_mode $mode
        check_setup_clean "constraints of mode $mode are incomplete"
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
    foreach mode {func shift} {
        count_outputs_from_clock_edge $mode
    }
    set_mode func
}

# The router's timer takes an output's reference register at its early arrival for setup, with
# credit for the clock path that it shares with the launching register, and at its late arrival
# for hold, where sign-off takes the late arrival for setup and the early one for hold. It read
# the outputs 20 ps worse than sign-off at SS and 13 ps worse at FF. Each such delay is therefore
# set again against the clock edge, with the register's late arrival at the slow corner in the
# setup value and its early arrival at the fast corner in the hold value, so setup at FF and hold
# at SS read some 70 ps better than at sign-off.
proc count_outputs_from_clock_edge {mode} {
    set written $::build_dir/constraints_$mode.sdc
    write_sdc -mode $mode -digits 6 $written
    set channel [open $written]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    file delete $written

    set_mode $mode
    set arrivals {}
    set delays {}
    foreach line $lines {
        if {![string match "set_output_delay *-reference_pin *" $line]} continue
        if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> delay clock side pin port]} {
            error "mode $mode: an output delay in a form that is not read: $line"
        }
        if {[dict exists $delays $port $side]} { error "mode $mode: $port has two $side output delays" }
        set scene ${mode}_[expr {$side eq "max" ? "slow" : "fast"}]
        if {![dict exists $arrivals $pin $clock $scene]} {
            with_output_to_variable text { report_arrival -scene $scene -digits 6 [get_pins $pin] }
            set head "($clock ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "mode $mode: no arrival of $clock at $pin in $scene"
            }
            dict set arrivals $pin $clock $scene [list $early $late]
        }
        lassign [dict get $arrivals $pin $clock $scene] early late
        dict set delays $port $side [list $clock [expr {$side eq "max" ? $delay - $late : $delay - $early}]]
    }
    dict for {port sides} $delays {
        dict for {side setting} $sides {
            lassign $setting clock delay
            set_output_delay $delay -clock $clock -$side [get_ports $port]
        }
    }
    puts "mode $mode: output delays of [dict size $delays] ports count from the clock edge"
}

# Hold repair in two passes, the only step that may take the delay cells. Paths between
# registers are repaired to the margin. Paths from inputs are repaired to their own margin, or
# left as they are where none is given, because their minimum input delay of 0 already leaves
# out the clock-to-output of the top's register, and their window between hold at the fast
# corner and setup at the slow one is only a few picoseconds wide. A pass runs only where some
# end misses its margin, because the repair also pads ends that meet hold narrowly, which costs
# the port paths setup. With pad_met_ends 0 the pass between registers leaves those ends as they
# are too, where the router's own procedure allows it.
proc worst_hold_slack {} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc repair_hold {margin input_margin {pad_met_ends 1}} {
    unset_dont_use $::env(HOLD_CELLS)
    foreach mode {func shift} {
        set_mode $mode
        set_false_path -hold -from [all_inputs -no_clocks]
    }
    set_mode func
    set worst [worst_hold_slack]
    puts "worst hold slack between registers: $worst"
    if {$worst ne "" && $worst < $margin} {
        if {!$pad_met_ends && [llength [info commands repair_missed_hold]]} {
            repair_missed_hold $margin 40
        } else {
            repair_timing -hold -hold_margin $margin -max_buffer_percent 40
        }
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
    set_dont_use $::env(HOLD_CELLS)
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
# gets a new buffer, and all of them are held against later changes. The net from the pin to the
# buffer is held too, so that hold repair puts its cells behind the port buffer, not ahead of it.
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
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
            incr held
        }
        [$bterm getNet] setDoNotTouch 1
    }
    puts "port buffers: $added added, $held held"
}

# The pin assignment of both levels is frozen as released: each pin takes the layer and the
# centre that the committed pin table gives it. A pin reaches from the die edge inward to twice
# its centre's distance from that edge, and along the edge it has its layer's minimum width (nm).
set pin_widths {M3 18 M4 24 M5 24 M6 32 M7 32}

proc place_pins_from_table {table x_column y_column origin sides} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set channel [open $table]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set header {}
    set placed 0
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line ,]
        if {![llength $header]} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} { error "$table: unparsed line $line" }
        set row {}
        foreach key $header value $fields { dict set row $key $value }
        set name [dict get $row pin]
        set edge [dict get $row edge]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$table names a port $name that the design lacks" }
        if {[dict get $sides $name] ne $edge} {
            error "$table puts $name on the $edge edge, its pattern on the [dict get $sides $name] edge"
        }
        if {[llength [$bterm getBPins]]} { error "$name has a pin already" }
        set layer_name [dict get $row layer]
        if {![dict exists $::pin_widths $layer_name]} { error "$table puts $name on $layer_name, which takes no pins" }
        set width [dict get $::pin_widths $layer_name]
        set x [expr {([dict get $row $x_column] - [lindex $origin 0]) * $dbu}]
        set y [expr {([dict get $row $y_column] - [lindex $origin 1]) * $dbu}]
        switch -- $edge {
            west { set box [list [$die xMin] [expr {round($y - $width / 2.0)}] [expr {round(2 * $x - [$die xMin])}] [expr {round($y + $width / 2.0)}]] }
            east { set box [list [expr {round(2 * $x - [$die xMax])}] [expr {round($y - $width / 2.0)}] [$die xMax] [expr {round($y + $width / 2.0)}]] }
            south { set box [list [expr {round($x - $width / 2.0)}] [$die yMin] [expr {round($x + $width / 2.0)}] [expr {round(2 * $y - [$die yMin])}]] }
            north { set box [list [expr {round($x - $width / 2.0)}] [expr {round(2 * $y - [$die yMax])}] [expr {round($x + $width / 2.0)}] [$die yMax]] }
            default { error "$table puts $name on an edge $edge" }
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] {*}$box
        $pin setPlacementStatus PLACED
        incr placed
    }
    if {$placed != [dict size $sides]} { error "$table places $placed pins of [dict size $sides] ports" }
    puts "pins: $placed placed from $table"
}

# A macro's clock enters the tree at its own clock pin, or at the clock gate that drives that pin
# and nothing else. The entry is taken off the clock net before the tree is built and joined to
# the tree afterwards.
proc clock_entry {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return $iterm }
    set gate ""
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            if {[string match ICG* [[[$other getInst] getMaster] getName]]} { set gate [$other getInst] }
        } else {
            incr loads
        }
    }
    if {$gate ne "" && $loads == 1} { return [$gate findITerm CLK] }
    return $iterm
}

# A macro's clock gate stands beside the macro's clock pin, where its leaf buffer stood, just
# outside the edge that holds the pin, so that it drives the 25 fF pin on a short wire. It is the
# strongest plain gate. Returns where the buffer that feeds the
# entry goes: beside the gate, or beside the pin where the macro has no gate.
proc place_macro_gate {macro entry gate_master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1.0 : -2.0}]
    set x [expr {double($pin_x) / $dbu + $side}]
    set y [expr {double($pin_y) / $dbu - 0.5}]
    set gate [$entry getInst]
    if {[$gate getName] eq [$macro getName]} { return [list $x $y] }
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    return [list [expr {$x + 2.0 * $side}] $y]
}

# once its feed is connected, repair leaves a macro's clock gate as placed
proc keep_macro_gate {entry} {
    set gate [$entry getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} { $gate setDoNotTouch 1 }
}

# Scan chains in the order of the clock tree. The stitching record gives each chain's flops in the
# order of their places. Each chain keeps its flops, its first flop and its last, and takes the
# flops of one leaf net of the tree in a row, so that almost every scan path joins two flops on
# the same leaf and needs no hold cell. The leaves follow one another in the mean order of their
# flops in the record, which keeps the chain's route. A synchronizer's first stage keeps its
# second stage right behind it. The new order goes to a record of its own.
proc restitch_in_clock_order {record_in record_out first_stages} {
    set block [ord::get_db_block]
    set chains {}
    set headers {}
    set channel [open $record_in]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+)} $line -> chain]} {
            dict set headers $chain $line
            dict set chains $chain {}
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            dict lappend chains $chain $name
        } elseif {[string trim $line] ne ""} {
            error "unparsed line in $record_in: $line"
        }
    }
    close $channel

    set record [open $record_out w]
    set transitions 0
    dict for {chain names} $chains {
        # units of one flop, or of a first stage and the flop behind it
        set units {}
        for {set i 0} {$i < [llength $names]} {incr i} {
            set name [lindex $names $i]
            set unit [list $name]
            foreach pattern $first_stages {
                if {[string match $pattern $name] && $i + 1 < [llength $names]} {
                    lappend unit [lindex $names [incr i]]
                    break
                }
            }
            lappend units [list $i $unit]
        }
        set first [lindex $units 0]
        set last [lindex $units end]

        # the middle units by leaf, the leaves by the mean position of their units
        set leaves {}
        foreach entry [lrange $units 1 end-1] {
            set inst [$block findInst [lindex $entry 1 0]]
            if {$inst eq "NULL"} { error "scan flop [lindex $entry 1 0] of chain $chain is not in the design" }
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $entry
        }
        set ranked {}
        dict for {leaf entries} $leaves {
            set sum 0.0
            foreach entry $entries { set sum [expr {$sum + [lindex $entry 0]}] }
            lappend ranked [list [expr {$sum / [llength $entries]}] $entries]
        }
        set order [lindex $first 1]
        foreach group [lsort -real -index 0 $ranked] {
            foreach entry [lindex $group 1] { lappend order {*}[lindex $entry 1] }
        }
        lappend order {*}[lindex $last 1]
        if {[lsort $order] ne [lsort $names]} { error "chain $chain lost or gained flops in its new order" }

        # every scan input of the chain but the first reads the output of the flop before it
        set previous ""
        set leaf ""
        foreach name $order {
            set inst [$block findInst $name]
            set clock_net [[$inst findITerm CLK] getNet]
            if {$previous ne ""} {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect [[$previous findITerm QN] getNet]
                if {$clock_net ne $leaf} { incr transitions }
            }
            set previous $inst
            set leaf $clock_net
        }

        puts $record [dict get $headers $chain]
        foreach name $order { puts $record "  $name" }
    }
    close $record

    # buffers and inverters that fed scan inputs alone now drive nothing
    set removed 1
    set dropped 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            if {[$inst isDoNotTouch]} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            incr dropped
        }
    }
    puts "scan chains in clock tree order: [dict size $chains] chains, $transitions changes of leaf, $dropped cells that drove nothing taken out"
}
