[files]
synth = "build/psc_part/synth/synth.v"
def = "build/psc_part/final.def"
gds = "build/psc_part/final.gds"

[[macro]]
name = "fakeram_256x128"

# the mesh memories of the top, which the bench around this partition holds
[[macro]]
name = "fakeram7_256x32"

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
