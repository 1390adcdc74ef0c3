set out_file $::env(RESOLVE_OUT)
file delete -force $out_file

proc fail {message} {
    puts "resolved constraints: FAIL: $message"
    exit 1
}

foreach file [concat $::env(RESOLVE_LIBS) [list $::env(RESOLVE_NETLIST) $::env(RESOLVE_SPEF) $::env(RESOLVE_SDC)]] {
    if {![file isfile $file]} { fail "missing input $file" }
}

# the final layout with the Liberty of one corner
if {[catch {
    foreach lib $::env(RESOLVE_LIBS) { read_liberty $lib }
    read_verilog $::env(RESOLVE_NETLIST)
    link_design $::env(RESOLVE_LEVEL)
    read_spef $::env(RESOLVE_SPEF)
} message]} { fail "the design could not be read ($message)" }

# The layout's tree is built, so the clocks are propagated while the port delays take their
# reference registers, as in sign-off.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(RESOLVE_SDC)} message]} { fail "[file tail $::env(RESOLVE_SDC)] could not be read ($message)" }
write_sdc -no_timestamp -digits 6 $out_file

set channel [open $out_file]
set text [read $channel]
close $channel
set clocks [regexp -all -line {^create_clock } $text]
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {!$clocks || !$delays} { fail "$out_file holds $clocks clocks and $delays port delays" }
puts "resolved constraints: $::env(RESOLVE_LEVEL) $::env(RESOLVE_MODE) $::env(RESOLVE_CORNER): $clocks clocks, $delays port delays in $out_file"
