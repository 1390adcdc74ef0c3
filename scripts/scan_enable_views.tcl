set corner $::env(SCAN_ENABLE_CORNER)
set out_file $::env(SCAN_ENABLE_OUT)
set_thread_count $::env(THREADS)

if {[info exists ::env(LAYOUT_EXTENSIONS)] && $::env(LAYOUT_EXTENSIONS) ne ""} {
    source $::env(LAYOUT_EXTENSIONS)
}
file delete -force $out_file

proc fail {message} {
    puts "scan enable views: FAIL: $message"
    exit 1
}

# inputs
set top_dir $::env(SCAN_ENABLE_TOP_DIR)
set top_spef $::env(SCAN_ENABLE_TOP_SPEF)
set sdc_file $::env(SCAN_ENABLE_SDC)
set view_file $::env(SCAN_ENABLE_PART_VIEW)
set lib_files $::env(SCAN_ENABLE_LIBS)
if {![llength $lib_files]} { fail "no Liberty files given" }
foreach file [concat [list $top_dir/final.v $top_spef $sdc_file $view_file] $lib_files] {
    if {![file isfile $file] || ![file size $file]} { fail "missing or empty input $file" }
}

# the routed top with each partition as its timing view, one corner in the session
foreach lib $lib_files { read_liberty $lib }
read_liberty $view_file
read_verilog $top_dir/final.v
if {[catch {link_design psc_top} message]} { fail "psc_top does not link ($message)" }
set parts [lsort [lmap cell [get_cells -quiet -filter "ref_name == psc_part" *] { get_full_name $cell }]]
if {[llength $parts] != 4} { fail "psc_top holds [llength $parts] instances of psc_part, not 4" }
if {[catch {read_spef $top_spef} message]} { fail "the top SPEF could not be read ($message)" }

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top's shift timing must end at a setup and a hold check on every partition's scan_en pin,
# which only a view with scan_en arcs gives. scan_en is timed on both clocks: on clk as a
# synchronous input, on pclk under the crossing bound, which ignores clock latency.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set lines [list "corner $corner" "check $check"]
foreach part $parts {
    set pin [get_pins $part/scan_en]
    foreach clock {clk pclk} {
        set paths [find_timing_paths -path_delay $side -from [get_clocks $clock] -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            # hold is not checked across the clocks
            if {$clock eq "pclk" && $check eq "hold"} continue
            fail "no $check path from $clock ends at $part/scan_en"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "$part/scan_en has no $check check from $clock" }
        lappend lines [format "%s_%s_from_%s_ps %.1f" $check $part $clock $slack]
        report_checks -path_delay $side -from [get_clocks $clock] -to $pin -format full_clock_expanded -digits 1
    }
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "scan enable views: PASS"
