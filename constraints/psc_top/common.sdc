source /opt/signoff/sdc.tcl

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The mesh SRAM has a typical view only, so its own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# The interface budgets keep their share of the clk period in every speed grade, rounded to the
# picosecond.
set axi_budget [expr {round(0.50063 * $clk_period)}]
set eye_budget [expr {round(0.39938 * $clk_period)}]
set pixel_budget [expr {round(0.6525 * $clk_period)}]

# memory fabric
set_input_delay {*}$clk_edge -max $axi_budget [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$clk_edge -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$clk_edge -max $axi_budget [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$clk_edge -min 0 [get_ports -filter "direction == output" m_axi_*]

# eye position
set_input_delay {*}$clk_edge -max $eye_budget [get_ports -filter "direction == input" eye_*]
set_input_delay {*}$clk_edge -min 0 [get_ports -filter "direction == input" eye_*]
set_output_delay {*}$clk_edge -max $eye_budget [get_ports -filter "direction == output" eye_*]
set_output_delay {*}$clk_edge -min 0 [get_ports -filter "direction == output" eye_*]

# compositor
set_input_delay {*}$clk_edge -max $pixel_budget [get_ports -filter "direction == input" pix_*]
set_input_delay {*}$clk_edge -min 0 [get_ports -filter "direction == input" pix_*]
set_output_delay {*}$clk_edge -max $pixel_budget [get_ports -filter "direction == output" pix_*]
set_output_delay {*}$clk_edge -min 0 [get_ports -filter "direction == output" pix_*]

# control
set_input_delay {*}$pclk_edge -max 4500 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$pclk_edge -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$pclk_edge -max 4500 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$pclk_edge -min 0 [get_ports -filter "direction == output" apb_*]

# resets
# rst_n and presetn are asynchronous at the pin and reach only the first stage of their two-stage
# synchronizers (psc_reset_sync). Each path is bounded to one functional period of the
# synchronizer's clock, clock latency aside, so that an assertion reaches the synchronized reset
# within two edges, and hold is not checked on an asynchronous pin.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan ports by clock, chain 3 being the pclk chain
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 3} continue
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set pclk_scan_in [get_ports {scan_in[3]}]
set pclk_scan_out [get_ports {scan_out[3]}]
