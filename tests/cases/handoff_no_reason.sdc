source constraints/psc_part_func.sdc
set_false_path -hold -from [get_ports rst_n]
