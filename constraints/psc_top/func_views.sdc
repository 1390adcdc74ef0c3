# clocks
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# scan ports
# They carry no data in func, but the last flop of each chain still drives its scan output, so
# every scan port keeps half the period.
set_input_delay {*}$clk_edge -max [expr {$clk_period / 2}] $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_input_delay {*}$pclk_edge -max [expr {$clk_period / 2}] $pclk_scan_in
set_input_delay {*}$pclk_edge -min 0 $pclk_scan_in
set_output_delay {*}$clk_edge -max [expr {$clk_period / 2}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_output_delay {*}$pclk_edge -max [expr {$clk_period / 2}] $pclk_scan_out
set_output_delay {*}$pclk_edge -min 0 $pclk_scan_out

# clk to pclk crossings
# Every crossing is a two-stage synchronizer or data held under a synchronized handshake. The
# data path is bounded to one clk period, clock latency aside, so that held data arrives ahead
# of its qualifier, and hold is not checked between the asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
