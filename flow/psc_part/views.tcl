source flow/common/setup.tcl
source flow/psc_part/settings.tcl

# One corner a session. With several corners loaded the timing model takes the slow
# clock-to-output at every corner, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
foreach lib $libs($corner) { read_liberty $lib }
set_dont_use $::env(DONT_USE)
read_db $build_dir/final.odb

# parasitics as sign-off extracts them, the ones that the hand-off set carries
read_spef $::env(VIEW_SPEF)

# The view SDC sets no driving cell on clk, which write_timing_model would count into every
# arc. The clocks are propagated through the tree and the port budgets count from its mean
# register arrival.
set ::clock_tree_built 1
strict_queries 1
read_sdc $::env(SDC_VIEW)
strict_queries 0
set_propagated_clock [all_clocks]
check_setup_clean "the view constraints are incomplete"

write_timing_model -library_name psc_part_$corner -cell_name psc_part $views_dir/psc_part_$corner.lib
report_clock_latency -digits 1
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# the clock slew limit holds at the typical corner, at every register clock pin
if {$corner eq "typical"} {
    set clock_slew_limit 60.0
    set worst [report_clock_tree views_typical]
    if {$worst > $clock_slew_limit} {
        error [format "clock slew %.1f ps at the typical corner is over the limit of %.0f ps" $worst $clock_slew_limit]
    }
}

# The abstract blocks every routing layer over the whole outline and keeps the pins, supply
# pins on the M6 straps included.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/psc_part.lef
}
