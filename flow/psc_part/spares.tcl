source flow/common/setup.tcl
source flow/psc_part/settings.tcl
source flow/common/spares.tcl

read_stage $build_dir/3_1_global.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

spare_insert $spare_cells $spare_distance $spare_share $spare_focus

check_supplies
estimate_parasitics -placement
check_constraints
report_stage 3_1_spares
save_stage 3_1_spares
