set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set out_file $::env(CHECK_OUT)
file delete -force $out_file

proc fail {message} {
    puts "hand-off constraints check: FAIL: $message"
    exit 1
}

set inputs [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc_file $::env(CHECK_REPORT)]]
foreach file $inputs {
    if {![file isfile $file]} { fail "missing input $file" }
}

# the file must stand alone
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[;\[]\s*)(source|read_sdc|include)\M} $line]} {
        fail "[file tail $sdc_file]:$number reads another file: [string trim $line]"
    }
}

# the hand-off netlist, parasitics and views, with the kit's Liberty of the corner
if {[catch {
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
    read_spef $::env(CHECK_SPEF)
} message]} { fail "the design could not be read ($message)" }

# Every warning while the file is read fails, an object not found above all, and so does a time
# or capacitance unit other than the libraries'.
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
if {$status} { fail "[file tail $sdc_file] could not be read ($message)" }
set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
if {[llength $warnings]} {
    foreach warning $warnings { puts $warning }
    set missing [llength [lsearch -all -regexp $warnings {not found}]]
    fail "[file tail $sdc_file] gives [llength $warnings] warnings, $missing of them on objects not found"
}

# the same worst slack as the level's sign-off, within 1 ps
package require json
set channel [open $::env(CHECK_REPORT)]
set report [read $channel]
close $channel
if {[catch {dict get [json::json2dict $report] figures} figures]} { fail "no figures in $::env(CHECK_REPORT)" }
set_cmd_units -time ps
set tolerance 1.0
set results {}
set failed 0
foreach {side key} {max setup min hold} {
    set name ${key}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $name]} { fail "no figure $name in $::env(CHECK_REPORT)" }
    set signoff [expr {[dict get $figures $name] * 1000.0}]
    set handoff [worst_slack -$side]
    set difference [expr {$handoff - $signoff}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failed }
    lappend results [format "%-8s  %-5s  %-6s  %-5s  %9.3f  %9.3f  %10.3f  %s" $level $mode $corner $key $signoff $handoff $difference $verdict]
}
set channel [open $out_file w]
puts $channel [join $results \n]
close $channel
puts [join $results \n]
if {$failed} { fail "$failed slacks of $level $mode $corner differ from sign-off by more than $tolerance ps" }
