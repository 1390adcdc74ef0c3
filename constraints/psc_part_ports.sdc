set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the banks have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads at the top edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Every port is registered beside its pin. An input keeps 250 ps of the period inside the
# partition and an output 150 ps: the input takes a port buffer and hold cells ahead of its
# register, whose clock lies up to 30 ps from the mean at the slow corner, and flat timing of
# both levels leaves the top more than 150 ps spare on each edge.
set input_budget 250
set output_budget 150
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# bank commands and extraction selects
set bank_ports [get_ports {bank_read* bank_write* bank_addr* bank_lane_*}]
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] $bank_ports
set_input_delay {*}$outside -min 0 $bank_ports

# fill bus
set fill_ports [get_ports {fill_data* fill_addr* fill_push*}]
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] $fill_ports
set_input_delay {*}$outside -min 0 $fill_ports

# texels to and from the crossbar
set texel_inputs [get_ports {texel_in*}]
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] $texel_inputs
set_input_delay {*}$outside -min 0 $texel_inputs
set texel_outputs [get_ports {texel_out*}]
set_output_delay {*}$outside -max [expr {$clk_period - $output_budget}] $texel_outputs
set_output_delay {*}$outside -min 0 $texel_outputs

# tile descriptors
set tile_ports [get_ports {tile_*}]
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] $tile_ports
set_input_delay {*}$outside -min 0 $tile_ports

# coordinate requests
set coord_outputs [get_ports {coord_valid coord_x* coord_y*}]
set_output_delay {*}$outside -max [expr {$clk_period - $output_budget}] $coord_outputs
set_output_delay {*}$outside -min 0 $coord_outputs
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] [get_ports coord_credit]
set_input_delay {*}$outside -min 0 [get_ports coord_credit]

# return buffer credits and latency tag
set credit_outputs [get_ports {credit_rb credit_tag_seen}]
set_output_delay {*}$outside -max [expr {$clk_period - $output_budget}] $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# filtered pixels
set pixel_outputs [get_ports {pixel_valid pixel_data*}]
set_output_delay {*}$outside -max [expr {$clk_period - $output_budget}] $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] [get_ports pixel_credit]
set_input_delay {*}$outside -min 0 [get_ports pixel_credit]

# reset
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max [expr {$clk_period - $input_budget}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$clk_period - $output_budget}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en reaches every scan flop and clock gate through a tree of its own, so in shift
# it gets 1 ns inside the partition and the top the rest of the period
set scan_en_budget [expr {$clk_period > 5000 ? 1000 : $input_budget}]
set_input_delay {*}$outside -max [expr {$clk_period - $scan_en_budget}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
