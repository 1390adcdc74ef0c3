source flow/psc_top/setup.tcl
source flow/psc_top/clock_report.tcl

read_stage $build_dir/4_1_cts.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints_after_tree

# the platform's reserve for detailed routing, a quarter of each layer
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose

# the mean register arrival moves with the routed clock wires
estimate_parasitics -global_routing
read_constraints_after_tree
report_stage 5_1_grt_before_repair

# Repair on the global routes, which the edits update. The placement left no slew, capacitance
# or fanout violations on these routes, and repair_design here would buffer some 4,000 nets into
# and over the partitions for sharper edges that no limit asks for, so it is left out.
set setup_margin 5
set hold_margin 4
set input_hold_margin 3
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
# Ends that already meet the margin on the global routes get no padding: padded, 34 ends under
# the margin took 1,362 hold cells here, and 988 cells of the routed top sat on ends that kept
# 8 ps or more of hold slack without them (make hold-census).
repair_hold $hold_margin $input_hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
read_constraints_after_tree
check_top_constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 5_1_grt
report_interfaces 5_1_grt
report_clock_tree 5_1_grt
report_partition_clocks 5_1_grt
report_threshold_share 5_1_grt
save_stage 5_1_grt
