include = ["signoff/psc_top.limits.toml", "signoff/psc_top_common.toml"]
name = "psc_top_revision_trial"
design = "designs/psc_top.json"

# A trial change of the revision from 0x05 to 0x06 on the routed top, made by the metal stage with
# eco/revision_0x06.json in a folder of its own. It is no release, and the RTL keeps 0x05, so it is
# judged on its layout alone (--only frozen,drc).

# the modes of the 1.125 GHz grade, whose limits the trial takes
[[mode]]
name = "func"
sdc = ["constraints/psc_top/func.sdc"]
vars = { CLK_PERIOD = "888.888" }

[[mode]]
name = "shift"
sdc = ["constraints/psc_top/shift.sdc"]
vars = { CLK_PERIOD = "888.888" }

# the partition's views
[[macro]]
name = "psc_part"
lef = "build/psc_part/views/psc_part.lef"
gds = "build/psc_part/final.gds"
model = ["rtl/psc_part.sv"]
lib = { slow = "build/psc_part/views/psc_part_slow.lib", typical = "build/psc_part/views/psc_part_typical.lib", fast = "build/psc_part/views/psc_part_fast.lib" }

[files]
synth = "build/psc_top/synth/synth.v"
def = "build/psc_top_revision_trial/final.def"
gds = "build/psc_top_revision_trial/final.gds"

# The top's final layout. The change moves the V2 of bits 0 and 1, so every layer but M2, V2 and M3
# is held; those two metals can't be listed, because the check counts a via on both of its metals.
# make mask-changes on the trial shows that M2 and M3 themselves do not change.
[frozen]
start = "build/psc_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the tie nets of bits 0 and 1, between which each buffer's input and its wiring move
[[goal]]
figure = "nets_rerouted"
max = 4
