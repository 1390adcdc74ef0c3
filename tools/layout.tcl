# Procedures that reach laypnr's own options, beyond OpenROAD's. flow/common/setup.tcl sources
# this file when tools/tools.mk names it in LAYOUT_EXTENSIONS, and calls OpenROAD's plain
# commands where a procedure here is not defined.

# Hold repair of the ends that miss the margin, which leaves the ends that already meet it
# unpadded (laypnr's -hold_missed_only of repair_timing).
proc repair_hold_missed_only {margin buffer_percent} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $buffer_percent
}
