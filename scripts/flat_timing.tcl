set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set_thread_count $::env(THREADS)

# the layout tool's own procedures, where it has them
if {[info exists ::env(LAYOUT_EXTENSIONS)] && $::env(LAYOUT_EXTENSIONS) ne ""} {
    source $::env(LAYOUT_EXTENSIONS)
}

# A run that stops early must leave no summary or report of an earlier run behind.
file mkdir $out_dir
set summary_file $out_dir/summary.txt
set paths_file $out_dir/paths.rpt
file delete -force $summary_file $paths_file {*}[glob -nocomplain $out_dir/edge_*.rpt $out_dir/crossbar.rpt $out_dir/interface_*.rpt]

proc fail {message} {
    puts "flat timing: FAIL: $message"
    exit 1
}

# inputs
set part_dir $::env(FLAT_PART_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set part_spef $::env(FLAT_PART_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc_file $::env(FLAT_SDC)
set lib_files $::env(FLAT_LIBS)
if {![llength $lib_files]} { fail "no Liberty files given" }
set level_files [list $part_dir/final.v $part_spef $top_dir/final.v $top_spef]
foreach file [concat $level_files [list $sdc_file] $lib_files] {
    if {![file isfile $file]} { fail "missing input $file" }
}

# design, linked flat through every partition instance
foreach lib $lib_files { read_liberty $lib }
read_verilog $part_dir/final.v
read_verilog $top_dir/final.v
if {[llength [info commands link_without_black_boxes]]} {
    set link_command link_without_black_boxes
} else {
    set link_command link_design
}
if {[catch {$link_command psc_top} linked] || !$linked} {
    fail "psc_top does not link: a cell is in no Liberty file and no netlist"
}
set parts [lsort [lmap cell [get_cells -quiet -filter "ref_name == psc_part" *] { get_full_name $cell }]]
if {![llength $parts]} { fail "psc_top holds no instance of psc_part" }
foreach part $parts {
    if {![get_property [get_cells $part] is_hierarchical]} { fail "$part is a black box, not the partition netlist" }
}

# parasitics of the top, then of each partition instance
if {[catch {read_spef $top_spef} message]} { fail "the top SPEF could not be read ($message)" }
set spef_paths $parts
if {[info exists ::env(FLAT_SPEF_PATHS)] && $::env(FLAT_SPEF_PATHS) ne ""} { set spef_paths $::env(FLAT_SPEF_PATHS) }
foreach path $spef_paths {
    if {$path ni $parts} { fail "SPEF path $path names no instance of psc_part" }
    if {[catch {read_spef -path $path $part_spef} message]} {
        fail "the partition SPEF could not be read for instance $path ($message)"
    }
}

# Drivers without parasitics are counted by level. A driver with no load on its net (an unused
# SRAM data bit or adder output) has nothing to annotate, so only the others count.
proc region_of {name} {
    set first [lindex [split $name /] 0]
    if {$first in $::parts} { return $first }
    return top
}

proc has_load {name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net]} { return 0 }
    expr {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]}
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set kind ""
set missing [dict create top 0]
foreach part $parts { dict set missing $part 0 }
set unloaded 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set kind [expr {$partial eq "" ? "none" : "part"}]
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne ""} { fail "unparsed line of the annotation report: $line" }
        continue
    }
    if {$kind eq "none" && ![has_load $name]} {
        incr unloaded
        continue
    }
    dict incr missing [region_of $name]
}
set annotation_lines {}
dict for {region count} $missing {
    lappend annotation_lines [format "unannotated_drivers_%s %d" $region $count]
}
lappend annotation_lines "unloaded_drivers $unloaded"
puts [join $annotation_lines \n]
set short {}
foreach {region count} [lsort -integer -decreasing -stride 2 -index 1 $missing] {
    if {$count} { lappend short "$count drivers of $region" }
}
if {[llength $short]} {
    fail "no parasitics or only some on [join $short {, }] (a SPEF path or net names do not match)"
}

# Constraints as sign-off reads them behind a built tree. Derates are 5% on cells and wires and
# 10% on both SRAMs, which have a typical view only, since the top's SDC leaves out the banks.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} { fail "$sdc_file could not be read ($message)" }
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Only the asynchronous reset inputs may lack an input delay, and only their synchronizers'
# first stages count as unconstrained. Top inputs that connect to nothing have no paths.
source flow/psc_top/settings.tcl
with_output_to_variable text { check_setup -verbose }
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne ""} { fail "constraints of $mode: $line" }
        continue
    }
    switch -glob -- $kind {
        "input port* missing set_input_delay" {
            if {$name ni $async_inputs} { fail "input $name has no input delay in $mode" }
        }
        "unconstrained endpoint*" {
            set port [get_ports -quiet $name]
            if {[llength $port]} {
                set net [get_nets -quiet -of_objects $port]
                if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} continue
                fail "port $name is unconstrained in $mode"
            }
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { fail "unconstrained endpoint $name is no pin of the design" }
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                if {[get_full_name $start] ni $async_inputs} { fail "$name is unconstrained in $mode" }
            }
        }
        "unclocked register*" {
            if {![string match *spare_c*_flop/CLK $name]} { fail "constraints of $mode: $kind: $name" }
        }
        default { fail "constraints of $mode: $kind: $name" }
    }
}

# register pins by level: the top, or one partition instance
set clock_pins [dict create top {}]
set data_pins [dict create top {}]
foreach part $parts {
    dict set clock_pins $part {}
    dict set data_pins $part {}
}
foreach pin [all_registers -clock_pins] { dict lappend clock_pins [region_of [get_full_name $pin]] $pin }
foreach pin [all_registers -data_pins] { dict lappend data_pins [region_of [get_full_name $pin]] $pin }
set extract_pins {}
foreach part $parts {
    if {![llength [dict get $clock_pins $part]]} { fail "no registers found in $part" }
    foreach pin [dict get $clock_pins $part] {
        if {[string match $part/u_extract.* [get_full_name $pin]]} { dict lappend extract_pins $part $pin }
    }
    if {![dict exists $extract_pins $part]} { fail "no extraction registers found in $part" }
}
set texel_inputs [get_pins -filter "direction == input" [lmap part $parts { string cat $part /texel_in* }]]

# mean clk arrival at the registers of each level, midway between early and late, with macros
# and clock gates left out as the port budgets leave them out
set arrivals [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict lappend arrivals [region_of [get_full_name $pin]] $arrival
}
set means {}
foreach region [concat top $parts] {
    if {![dict exists $arrivals $region]} { fail "no registers on clk found in $region" }
    set values [dict get $arrivals $region]
    dict set means $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set arrival_lines {}
dict for {region mean} $means {
    lappend arrival_lines [format "clock_arrival_%s_ps %.1f offset %+.1f registers %d" $region $mean \
        [expr {$mean - [dict get $means top]}] [llength [dict get $arrivals $region]]]
}

# Worst path of each group, into the summary and a report file. Every report must show a path
# with the worst slack found, or the run fails.
set summary [list "mode $mode" "corner $corner" {*}$annotation_lines {*}$arrival_lines]
set report_text [dict create paths.rpt ""]
proc report_group {label side options {file paths.rpt}} {
    set worst ""
    foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} { fail "no $check path found for $label" }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    lappend ::summary [format "%s_%s_ps %.1f %s %s" $check $label $slack $start $end]
    with_output_to_variable text {
        report_checks {*}$options -path_delay $side -group_path_count 1 -format full_clock_expanded \
            -fields {capacitance slew fanout} -digits 1
    }
    set shown [lmap {match value} [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text] { set value }]
    if {![llength $shown]} { fail "the $check report of $label shows no slack" }
    if {abs([tcl::mathfunc::min {*}$shown] - $slack) > 0.1} {
        fail [format "the %s report of %s shows %.1f ps, not the worst slack %.1f ps" $check $label \
            [tcl::mathfunc::min {*}$shown] $slack]
    }
    dict append ::report_text $file [format "%s %s: worst slack %.1f ps\n  from %s\n  to %s\n%s\n" \
        $check $label $slack $start $end $text]
}

# totals
set failing [dict create]
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set endpoints {}
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} { lappend endpoints [get_full_name [get_property $path endpoint]] }
    }
    dict set failing $check [llength [lsort -unique $endpoints]]
    report_group worst $side {}
    lappend summary [format "%s_tns_ps %.1f" $check [total_negative_slack -$side]]
    lappend summary [format "%s_failing_endpoints %d" $check [dict get $failing $check]]
}

# partition edges and the hop through the crossbar
foreach part $parts {
    foreach side {max min} {
        report_group into_$part $side [list -from [dict get $clock_pins top] -to [dict get $data_pins $part]] edge_$part.rpt
        report_group out_of_$part $side [list -from [dict get $clock_pins $part] -to [dict get $data_pins top]] edge_$part.rpt
    }
}
foreach part $parts {
    foreach side {max min} {
        report_group crossbar_from_$part $side [list -from [dict get $extract_pins $part] -through $texel_inputs] crossbar.rpt
    }
}

# The top's own shift timing stops at the partition's scan_en pin, on the arcs of its views. Here
# every scan enable inside the partitions, of flops and clock gates, must be timed from the port
# in shift.
foreach part $parts {
    set enables {}
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" $part/*]
    set spare_enables 0
    foreach pin [concat [dict get $data_pins $part] [get_pins -quiet -of_objects $gates]] {
        if {[get_property $pin lib_pin_name] ne "SE"} continue
        if {[string match */spare_c*_flop/SE [get_full_name $pin]]} {
            incr spare_enables
            continue
        }
        lappend enables $pin
    }
    set timed 0
    foreach pin $enables {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} { incr timed }
    }
    lappend summary [format "scan_enable_timed_%s %d of %d, %d tied spare enables apart" $part $timed [llength $enables] $spare_enables]
    if {$mode eq "shift"} {
        if {![llength $enables] || $timed != [llength $enables]} {
            fail "$timed of [llength $enables] scan enables of $part are timed in shift"
        }
        foreach side {max min} {
            report_group scan_enable_into_$part $side [list -from [get_ports scan_en] -to $enables] edge_$part.rpt
        }
    }
}

# the top's interfaces, each by its port prefix, inputs and then outputs
if {![info exists ::env(FLAT_INTERFACES)] || $::env(FLAT_INTERFACES) eq ""} { fail "no interfaces given" }
foreach {interface prefix} [split $::env(FLAT_INTERFACES) " :"] {
    foreach {direction way} {input in output out} {
        set ports [get_ports -quiet -filter "direction == $direction" $prefix*]
        if {![llength $ports]} { fail "interface $interface has no $direction ports named $prefix*" }
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            report_group interface_${interface}_$way $side [list $option $ports] interface_$interface.rpt
        }
    }
}

# inside each partition, against its own sign-off
foreach part $parts {
    foreach side {max min} {
        report_group inside_$part $side [list -from [dict get $clock_pins $part] -to [dict get $data_pins $part]]
    }
}

# run figures and verdict
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak_kb
close $channel
lappend summary "run_seconds [expr {[clock seconds] - $started}]"
lappend summary "peak_memory_mb [expr {$peak_kb / 1024}]"
set verdict [format "%d setup and %d hold endpoints below zero" [dict get $failing setup] [dict get $failing hold]]
set negative [expr {[dict get $failing setup] + [dict get $failing hold]}]
lappend summary [expr {$negative ? "result FAIL $verdict" : "result PASS"}]

dict for {file text} $report_text {
    set channel [open $out_dir/$file w]
    puts -nonewline $channel $text
    close $channel
}
set channel [open $summary_file w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

if {$negative} { fail "$verdict, see $paths_file" }
puts "flat timing: PASS"
