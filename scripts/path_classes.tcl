set level $::env(PATHS_LEVEL)
set side $::env(PATHS_SIDE)
set out_file $::env(PATHS_OUT)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
if {[llength [info commands set_thread_count]]} { set_thread_count $::env(THREADS) }

# the layout tool's own procedures, where it has them
if {[info exists ::env(LAYOUT_EXTENSIONS)] && $::env(LAYOUT_EXTENSIONS) ne ""} {
    source $::env(LAYOUT_EXTENSIONS)
}
file delete -force $out_file

proc fail {message} {
    puts "path classes: FAIL: $message"
    exit 1
}

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

if {$level ni {psc_part psc_top}} { fail "unknown level $level" }
if {$side ni {max min}} { fail "PATHS_SIDE must be max or min" }
set lib_files [setting PATHS_LIBS]
if {![llength $lib_files]} { fail "no Liberty files given" }
set database [setting PATHS_DB]
set inputs [concat $lib_files [list [setting PATHS_SDC]]]
if {$database ne ""} {
    lappend inputs $database
} else {
    lappend inputs [setting PATHS_NETLIST] [setting PATHS_SPEF]
}
foreach file $inputs {
    if {![file isfile $file] || ![file size $file]} { fail "missing or empty input $file" }
}

# One corner. A layout session reads the stage's database and estimates parasitics from its
# global routes, and can write both out for a session of the timer, which reads them back.
foreach lib $lib_files { read_liberty $lib }
if {$database ne ""} {
    read_db $database
    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef_out [setting PATHS_SPEF_OUT]
    set estimate [list estimate_parasitics -global_routing]
    if {$spef_out ne ""} { lappend estimate -spef_file $spef_out }
    if {[catch $estimate message]} { fail "no global-route parasitics ($message)" }
    if {[setting PATHS_NETLIST_OUT] ne ""} { write_verilog [setting PATHS_NETLIST_OUT] }
} else {
    read_verilog [setting PATHS_NETLIST]
    link_design $level
    if {[catch {read_spef [setting PATHS_SPEF]} message]} { fail "[setting PATHS_SPEF] could not be read ($message)" }
}

# The constraints are read behind the parasitics, so that the port budgets count from the mean
# register arrival on the routed clock wires.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(PATHS_SDC)} message]} { fail "$::env(PATHS_SDC) could not be read ($message)" }
set mean [mean_clock_arrival clk]
if {$mean == 0.0} { fail "no propagated clk arrival at the registers" }
set means [dict create clk $mean]
if {[llength [get_clocks -quiet pclk]]} { dict set means pclk [mean_clock_arrival pclk] }

set block ""
if {$database ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
}

# partition views at the top, with the insertion delay that each view states at its clk pin
set view_insertion {}
if {$level eq "psc_top"} {
    source flow/psc_top/clock_report.tcl
    set channel [open $::env(PATHS_PART_VIEW)]
    set view_text [read $channel]
    close $channel
    set view_insertion [list [view_table $view_text min_clock_tree_path] [view_table $view_text max_clock_tree_path]]
}

# object sets
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set parts [get_cells -quiet -filter "ref_name == psc_part" *]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set skipped [lmap cell [concat $srams $parts] { get_full_name $cell }]
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $skipped} { lappend flop_clocks $pin }
}
set flop_data {}
foreach pin [all_registers -data_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $skipped} { lappend flop_data $pin }
}
set gate_enables [get_pins -quiet -of_objects $gates -filter "name == ENA"]
set sram_clocks [get_pins -quiet -of_objects $srams -filter "name == clk"]
set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input && name != clk"]
set register_ends [concat $flop_data $gate_enables $sram_inputs]
if {![llength $flop_clocks] || ![llength $sram_clocks]} { fail "no registers or no SRAMs found" }

if {$level eq "psc_part"} {
    set classes [list \
        "register to register" [list -from $flop_clocks -to $register_ends] \
        "from an SRAM" [list -from $sram_clocks] \
        "input port to register" [list -from [all_inputs -no_clocks]] \
        "register to output port" [list -to [all_outputs]]]
} else {
    set part_inputs [get_pins -of_objects $parts -filter "direction == input && name != clk"]
    set part_outputs [get_pins -of_objects $parts -filter "direction == output"]
    set interface_patterns {m_axi_* eye_* pix_* apb_*}
    set interface_inputs [get_ports -filter "direction == input" $interface_patterns]
    set interface_outputs [get_ports -filter "direction == output" $interface_patterns]
    set classes [list \
        "register to register" [list -from $flop_clocks -to $register_ends] \
        "from an SRAM" [list -from $sram_clocks] \
        "into a partition" [list -from $flop_clocks -to $part_inputs] \
        "out of a partition" [list -from $part_outputs -to [concat $register_ends [all_outputs]]] \
        "crossbar hop" [list -from $part_outputs -to $part_inputs] \
        "top input port" [list -from $interface_inputs] \
        "top output port" [list -to $interface_outputs] \
        "scan input port" [list -from [get_ports scan_in*]] \
        "scan output port" [list -to [get_ports scan_out*]]]
}

proc pin_split {name} {
    set at [string last / $name]
    list [string range $name 0 [expr {$at - 1}]] [string range $name [expr {$at + 1}] end]
}

# the unit is the instance of the design that holds a cell, or the port itself
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return port }
    set instance [lindex [pin_split $name] 0]
    regexp {^([^./]+)} $instance -> unit
    return $unit
}

proc location {pin} {
    if {$::block eq ""} { return "" }
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { return "" }
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    lassign [pin_split $name] instance_name pin_name
    set instance [$::block findInst $instance_name]
    if {$instance eq "NULL"} { return "" }
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL"} { return "" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return "" }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# a register's clock arrival midway between early and late; a partition's is its clk pin's plus
# the insertion that its view states
proc clock_arrival {clock_pin} {
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    set arrival [expr {($early + $late) / 2}]
    set cell [get_cells -of_objects $clock_pin]
    if {[get_property $cell ref_name] eq "psc_part"} {
        lassign $::view_insertion minimum maximum
        set slew [get_property $clock_pin slew_max]
        set arrival [expr {$arrival + ([table_value $minimum $slew] + [table_value $maximum $slew]) / 2}]
    }
    return $arrival
}

proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set found [get_pins -quiet -of_objects $cell -filter "name == $name"]
        if {[llength $found]} { return [lindex $found 0] }
    }
    return ""
}

# Slack, logic depth, cell and wire shares of the data path inside the level, the clock skew of
# the pair and the distance from start to end. A start at a port or an end at a port takes the
# mean register arrival as its clock, as the budgets do.
proc describe {path} {
    lassign $path slack points endpoint_clock clock_name
    set mean [dict get $::means $clock_name]
    set start [lindex $points 0 0]
    set end [lindex $points end 0]
    set start_clock [clock_pin_of $start]
    set end_clock [clock_pin_of $end]
    if {$end_clock eq "" && ![get_property $end is_port]} { set end_clock $endpoint_clock }

    set first [lindex $points 0 1]
    set launch $first
    if {$start_clock ne "" && [get_property [get_cells -of_objects $start] ref_name] ne "psc_part"} {
        set launch [get_property $start_clock arrival_max_rise]
    }
    set cell [expr {$first - $launch}]
    set wire 0.0
    set depth 0
    set slvt 0
    set previous $first
    foreach point [lrange $points 1 end] {
        lassign $point pin arrival
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $step}]
        } else {
            set cell [expr {$cell + $step}]
            incr depth
            if {[string match *_SL [get_property [get_cells -of_objects $pin] ref_name]]} { incr slvt }
        }
    }
    set total [expr {$cell + $wire}]
    set cell_share [expr {$total > 0 ? 100.0 * $cell / $total : 0.0}]

    set launch_clock [expr {$start_clock eq "" ? $mean : [clock_arrival $start_clock]}]
    set capture_clock [expr {$end_clock eq "" ? $mean : [clock_arrival $end_clock]}]
    set skew ""
    if {$launch_clock ne "" && $capture_clock ne ""} { set skew [format %+.1f [expr {$capture_clock - $launch_clock}]] }

    set distance ""
    set from [location $start]
    set to [location $end]
    if {[llength $from] && [llength $to]} {
        set distance [format %.1f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
    }
    # arrival at a partition input after the mean register arrival, which its budget counts from
    set at_pin ""
    if {![get_property $end is_port] && [get_property [get_cells -of_objects $end] ref_name] eq "psc_part"} {
        set at_pin [format %.1f [expr {[lindex $points end 1] - $mean}]]
    }
    list $slack $depth $slvt $total $cell_share $skew $distance $at_pin \
        [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]
}

# Each path is taken apart at once into its slack, its points and its capture clock pin, since a
# query of a pin's arrival can free the path objects that the search returned.
proc worst_paths {options number} {
    set found {}
    foreach path [find_timing_paths {*}$options -path_delay $::side -group_path_count $number \
                      -endpoint_path_count 1 -sort_by_slack] {
        set points [lmap point [get_property $path points] { list [get_property $point pin] [get_property $point arrival] }]
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock ne "" && [dict exists $::means [get_name $clock]] ? [get_name $clock] : "clk"}]
        lappend found [list [get_property $path slack] $points [get_property $path endpoint_clock_pin] $clock_name]
    }
    lrange [lsort -real -index 0 $found] 0 [expr {$number - 1}]
}

# summary over every endpoint of the mode
set check [expr {$side eq "max" ? "setup" : "hold"}]
set session [expr {$database ne "" ? "layout session" : "timer session"}]
set lines [list "$level, $check, one corner, global-route parasitics, $session, clk period $::env(CLK_PERIOD) ps" \
    [format "mean register arrival %.1f ps" $mean]]
set failing 0
set total_negative 0.0
set worst ""
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    incr failing
    set total_negative [expr {$total_negative + $slack}]
}
foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
if {$worst eq ""} { fail "no constrained path found" }
lappend lines [format "worst slack %+.1f ps, total negative slack %.1f ps, failing endpoints %d" $worst $total_negative $failing]

# the worst paths of each class, one per endpoint
set header [format "%8s %5s %5s %7s %5s %7s %7s %7s  %-18s %-18s %s -> %s" slack depth slvt "path" cell% skew "dist" "at pin" "start unit" "end unit" start end]
foreach {label options} $classes {
    lappend lines "" "class: $label"
    set paths [worst_paths $options $count]
    if {![llength $paths]} {
        lappend lines "no path"
        continue
    }
    lappend lines $header
    foreach path $paths {
        lassign [describe $path] slack depth slvt total cell_share skew distance at_pin start_unit end_unit start end
        lappend lines [format "%+8.1f %5d %5d %7.1f %5.0f %7s %7s %7s  %-18s %-18s %s -> %s" \
            $slack $depth $slvt $total $cell_share $skew $distance $at_pin $start_unit $end_unit $start $end]
    }
    with_output_to_variable text { report_checks {*}$options -path_delay $side -format full_clock_expanded -digits 1 }
    lappend lines "worst path of the class:" $text
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 2] \n]
puts "path classes: written to $out_file"
