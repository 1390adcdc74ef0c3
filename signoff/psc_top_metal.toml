include = ["signoff/psc_top.limits.toml", "signoff/psc_top_common.toml"]
design = "designs/psc_top_metal.json"

# the patched RTL as synthesized with the release's settings, and release 1.3's routed top after
# the change of metal
[files]
synth = "build/psc_top_metal/synth/synth.v"
def = "build/psc_top_metal/final.def"
gds = "build/psc_top_metal/final.gds"

# The AXI read master's unit bench on the patched RTL, which reaches COUNT's saturation and drives
# the frame start at its ports, counts for coverage and mutants. The top bench with the assertions
# on both copies of the status reaches into the RTL, which the mutants' flattened RTL does not
# keep, so make metal-status-bench runs it instead.
[[extra_bench]]
top = "psc_axi_read_tb"
files = ["build/psc_top_metal/src/rtl/psc_pkg.sv", "build/psc_top_metal/src/rtl/psc_clock_gate.sv",
         "build/psc_top_metal/src/rtl/psc_axi_read.sv", "build/psc_top_metal/src/tb/models/ICGx1_ASAP7_75t_L.sv",
         "build/psc_top_metal/src/tb/psc_axi_read_tb.sv"]
plusargs = ["+test=errors"]

# Release 1.3's final layout, which make rebuilds from rtl/ and the layout scripts. A fix changes
# wires and vias of V1 to V6 and M2 to M7 only. The layers listed are those that stay: V0 below the
# cells' pins, and V7 to V9 with M8, M9 and Pad, which carry the supply mesh and the bumps. M1 is
# not listed, because the check counts a via on both its layers, so listing M1 would also hold
# V1, which joins every spare pin; make mask-changes shows the M1 mask unchanged instead. make
# metal-checks holds the except list to the change list's spare flip-flop and the bound on
# rerouted nets to the change list's count.
[frozen]
start = "build/psc_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the spare flip-flop that the fix uses becomes a sink of the pclk leaf beside it, since its clock pin was tied low in release 1.3 and no clock tree reached it"
except = ["spare_c19_flop"]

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

# the changed nets and the tie nets that they leave, as the change list names them; the router
# moves no other net, which make metal-nets-check shows
[[goal]]
figure = "nets_rerouted"
max = 34
