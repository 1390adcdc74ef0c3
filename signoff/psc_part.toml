include = ["signoff/psc_part.limits.toml", "signoff/psc_part_power.toml"]
design = "designs/psc_part.json"

[files]
synth = "build/psc_part/synth/synth.v"
def = "build/psc_part/final.def"
gds = "build/psc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the mesh memories of the top, which the bench around this partition holds
[[macro]]
name = "fakeram7_256x32"

# every port is registered beside its pin; an input keeps 250 ps of the period inside the
# partition and an output 150 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.638]
output_ns = [0.0, 0.738]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement and again in clock tree order once the tree is built"

# the feed points are generated from the partition's grid; they must match the layout that is signed off
[[rebuilt]]
committed = "signoff/psc_part_power.toml"
built = "build/psc_part/power_sources.toml"

# the lane at its own pins, with credits held back and descriptors at the two-deep limit
[[extra_bench]]
top = "psc_part_tb"
files = ["tb/psc_ref_pkg.sv", "tb/psc_part_tb.sv"]
plusargs = ["+test=lane_refill"]
