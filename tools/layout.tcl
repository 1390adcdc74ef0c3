# Procedures that reach laypnr's own options and messages, beyond OpenROAD's. flow/common/setup.tcl
# sources this file when tools/tools.mk names it in LAYOUT_EXTENSIONS, and the layout scripts call
# OpenROAD's plain commands where a procedure here is not defined.

# Hold repair of the ends that miss the margin, which leaves the ends that already meet it
# unpadded (-hold_missed_only of repair_timing).
proc repair_missed_hold {margin buffer_percent} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $buffer_percent
}

# Clock tree with bounds on skew and slew (-max_skew and -max_slew of clock_tree_synthesis), since
# laypnr's tree builder otherwise spends skew on timing.
proc bounded_clock_tree {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Extraction with the coupling taken for timing (-for_timing of extract_parasitics).
proc extract_for_timing {args} {
    extract_parasitics {*}$args -for_timing
}

# Linking that fails on a cell found in no library or netlist (-no_black_boxes of link_design).
proc link_without_black_boxes {top} {
    link_design -no_black_boxes $top
}

# check_setup warnings that laypnr gives on pins of a partition's extracted view that the top ties
# or joins (STA-3792 and STA-3793), whose joint switching no model shows. They leave no gap in
# the constraints.
proc benign_setup_warning {line} {
    regexp {^\[WARNING STA-379[23]\]} $line
}
