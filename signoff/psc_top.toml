include = ["signoff/psc_top.limits.toml", "signoff/psc_top_common.toml"]
design = "designs/psc_top.json"

[files]
synth = "build/psc_top/synth/synth.v"
def = "build/psc_top/final.def"
gds = "build/psc_top/final.gds"

# The AXI read master's unit bench, which reaches COUNT's saturation and drives the frame start at
# its ports, counts for coverage and mutants. The top bench with the assertions on both copies of
# the status reaches into the RTL, which the mutants' flattened RTL does not keep, so make
# status-bench runs it instead.
[[extra_bench]]
top = "psc_axi_read_tb"
files = ["rtl/psc_pkg.sv", "rtl/psc_clock_gate.sv", "rtl/psc_axi_read.sv", "tb/models/ICGx1_ASAP7_75t_L.sv",
         "tb/psc_axi_read_tb.sv"]
plusargs = ["+test=errors"]
