source flow/psc_top/setup.tcl

# the released layout with the changed nets' new wiring, as one database
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_def $build_dir/6_1_fill.def
check_placement -verbose
write_db $build_dir/6_1_fill.odb
