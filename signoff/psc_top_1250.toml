include = ["signoff/psc_top_1250.limits.toml", "signoff/psc_top_common.toml"]
design = "designs/psc_top_1250.json"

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

# clk period in ps of the 1.25 GHz grade, which the constraints derive their figures from
[[mode]]
name = "func"
sdc = ["constraints/psc_top/func.sdc"]
vars = { CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/psc_top/shift.sdc"]
vars = { CLK_PERIOD = "800" }

[[macro]]
name = "psc_part"
lef = "build/psc_part/views/psc_part.lef"
gds = "build/psc_part/final.gds"
model = ["rtl/psc_part.sv"]
lib = { slow = "build/psc_part/views/psc_part_slow.lib", typical = "build/psc_part/views/psc_part_typical.lib", fast = "build/psc_part/views/psc_part_fast.lib" }
report = "build/signoff/psc_part_1250/report.json"

# the interface budgets in the shift mode, which the specification leaves to the project, as in
# the functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]

[[timing.port]]
name = "eye_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.522]
output_ns = [0.0, 0.522]

# scan ports keep half the clk period in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
