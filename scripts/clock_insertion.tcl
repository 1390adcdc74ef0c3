set corner $::env(CLOCK_CORNER)
set out_file $::env(CLOCK_OUT)
set_thread_count $::env(THREADS)

# the layout tool's own procedures, where it has them
if {[info exists ::env(LAYOUT_EXTENSIONS)] && $::env(LAYOUT_EXTENSIONS) ne ""} {
    source $::env(LAYOUT_EXTENSIONS)
}
file delete -force $out_file

proc fail {message} {
    puts "clock insertion: FAIL: $message"
    exit 1
}

# inputs
set part_dir $::env(CLOCK_PART_DIR)
set top_dir $::env(CLOCK_TOP_DIR)
set part_spef $::env(CLOCK_PART_SPEF)
set top_spef $::env(CLOCK_TOP_SPEF)
set sdc_file $::env(CLOCK_SDC)
set view_file $::env(CLOCK_PART_VIEW)
set lib_files $::env(CLOCK_LIBS)
if {![llength $lib_files]} { fail "no Liberty files given" }
foreach file [concat [list $part_dir/final.v $part_spef $top_dir/final.v $top_spef \
                          $sdc_file $view_file] $lib_files] {
    if {![file isfile $file] || ![file size $file]} { fail "missing or empty input $file" }
}

# both routed levels linked flat, with the parasitics of the top and of every instance
foreach lib $lib_files { read_liberty $lib }
read_verilog $part_dir/final.v
read_verilog $top_dir/final.v
set link_command [expr {[llength [info commands link_without_black_boxes]] ? "link_without_black_boxes" : "link_design"}]
if {[catch {$link_command psc_top} linked] || !$linked} { fail "psc_top does not link" }
set parts [lsort [lmap cell [get_cells -quiet -filter "ref_name == psc_part" *] { get_full_name $cell }]]
if {![llength $parts]} { fail "psc_top holds no instance of psc_part" }
if {[catch {read_spef $top_spef} message]} { fail "the top SPEF could not be read ($message)" }
foreach part $parts {
    if {[catch {read_spef -path $part $part_spef} message]} { fail "the partition SPEF could not be read for $part ($message)" }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} { fail "$sdc_file could not be read ($message)" }
set_propagated_clock [all_clocks]

# the view's earliest and latest register clock arrival, as tables over the clk pin's slew
source flow/psc_top/clock_report.tcl
set channel [open $view_file]
set view_text [read $channel]
close $channel
if {[catch {list [view_table $view_text min_clock_tree_path] [view_table $view_text max_clock_tree_path]} view_tables]} {
    fail "$view_file: $view_tables"
}
lassign $view_tables view_minimum view_maximum

# clk arrival at the clock pins of every level's registers, macros and clock gates left out as
# the port budgets leave them out
proc region_of {name} {
    set first [lindex [split $name /] 0]
    if {$first in $::parts} { return $first }
    return top
}
set arrivals [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    dict lappend arrivals [region_of [get_full_name $pin]] \
        [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
proc arrival_range {pairs} {
    set early [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set late [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]] / [llength $pairs]}]
    return [list $early $late $mean]
}
if {![dict exists $arrivals top]} { fail "no registers on clk found in the top" }
lassign [arrival_range [dict get $arrivals top]] top_early top_late top_mean

# The top's tree ends at each partition's clk pin, where the partition's own tree starts. The
# pin is a hierarchical one in the flat design, so it is read at the loads of its net inside the
# instance, the input of the partition's first clock buffer.
set lines [list "corner $corner, mode func, propagated clocks with the constraints' derates, times in ps" \
    [format "top registers on clk: %d, arrival %.1f to %.1f, mean %.1f" \
        [llength [dict get $arrivals top]] $top_early $top_late $top_mean] \
    [format "%-8s %8s %8s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" instance "pin min" "pin max" slew \
        "view min" "view max" "view mid" "reg min" "reg max" "reg mean" measured "mid diff" offset]]
foreach part $parts {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $part/clk] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend loads $pin }
    }
    if {![llength $loads]} { fail "no clock load found on $part/clk" }
    set pin_early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
    set pin_late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
    if {![string is double -strict $pin_early] || ![string is double -strict $pin_late]} {
        fail "no clk arrival at the clock pin of $part"
    }
    set pin_mid [expr {($pin_early + $pin_late) / 2}]

    set view_low [table_value $view_minimum $slew]
    set view_high [table_value $view_maximum $slew]
    set view_mid [expr {($view_low + $view_high) / 2}]

    if {![dict exists $arrivals $part]} { fail "no registers on clk found in $part" }
    lassign [arrival_range [dict get $arrivals $part]] register_early register_late register_mean
    set measured [expr {$register_mean - $pin_mid}]

    lappend lines [format "%-8s %8.1f %8.1f %6.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f %+8.1f" \
        $part $pin_early $pin_late $slew $view_low $view_high $view_mid $register_early $register_late \
        $register_mean $measured [expr {$measured - $view_mid}] [expr {$register_mean - $top_mean}]]
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "clock insertion: written to $out_file"
