source flow/common/setup.tcl
source flow/psc_top/settings.tcl

# One corner a session, as for the partition: with several corners loaded the timing model takes
# the slow clock-to-output at every corner.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
foreach lib $libs($corner) { read_liberty $lib }
read_liberty $::env(PART_LIB)
set_dont_use $::env(DONT_USE)
read_db $build_dir/final.odb

# parasitics as sign-off extracts them, the ones that the hand-off set carries
read_spef $::env(VIEW_SPEF)

# the view SDC sets no driving cell on the clocks, which write_timing_model would count into
# every arc
set ::clock_tree_built 1
strict_queries 1
read_sdc $::env(SDC_VIEW)
strict_queries 0
set_propagated_clock [all_clocks]

write_timing_model -library_name psc_top_$corner -cell_name psc_top $views_dir/psc_top_$corner.lib
report_clock_latency -digits 1
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# the abstract blocks every routing layer over the die and keeps the pins and the supply straps
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/psc_top.lef
}
