# settings come from tools.mk through the environment
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $env(THREADS)

# libraries: standard cells first, since the first sets the units, then macros
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $env(SYNTH_LEFS) { read_lef $lef }
source $env(SYNTH_RC_TCL)

# cells that layout or test can't use
set_dont_use $env(SYNTH_DONT_USE)

# register policy and polarity must be fixed before the design is linked
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The SDC takes the clk period from CLK_PERIOD, and a line that synthesis can't run is only a
# warning, so the clock is checked here.
set clocks [get_clocks -quiet clk]
if {![llength $clocks] || abs([get_property $clocks period] - $env(CLK_PERIOD)) > 0.001} {
    error "$env(SYNTH_SDC) gives no clk of $env(CLK_PERIOD) ps"
}

# port budgets count from the registers' mean clock arrival, so ports are timed against an ideal clock
set_clock_latency 0 [get_clocks *]

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v

# threshold mix of the netlist: SLVT may take at most a quarter of the cells
set counts {L 0 SL 0}
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+\w+_ASAP7_75t_(SL|L)\s} $line -> flavour]} { dict incr counts $flavour }
}
close $netlist
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set report [open $out_dir/synth_vt.rpt w]
puts $report [format "cells %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts SL] $share]
close $report
if {$share > 25.0} { error "SLVT share $share% is over 25%" }
