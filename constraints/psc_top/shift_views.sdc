# clocks
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] common.sdc]

# scan enable
# scan_en reaches registers of both clocks and is timed against each, which bounds the step
# from the last shift to capture in both domains.
set_input_delay {*}$clk_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_edge -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_edge -min 0 -add_delay [get_ports scan_en]

# scan ports
set_input_delay {*}$clk_edge -max 5000 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_input_delay {*}$pclk_edge -max 5000 $pclk_scan_in
set_input_delay {*}$pclk_edge -min 0 $pclk_scan_in
set_output_delay {*}$clk_edge -max 5000 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_output_delay {*}$pclk_edge -max 5000 $pclk_scan_out
set_output_delay {*}$pclk_edge -min 0 $pclk_scan_out

# clk to pclk crossings
# Both clocks come from the tester at 10 ns with no fixed phase. Crossings are bounded to one
# period, clock latency aside, as in func, and hold is not checked between the clocks. The bound
# also covers scan_en timed on one clock into registers of the other.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
