include = ["signoff/psc_part.limits.toml", "signoff/psc_part_power.toml", "signoff/psc_part_common.toml"]
design = "designs/psc_part.json"

# clk period in ps, which the constraints derive their figures from
[[mode]]
name = "func"
sdc = ["constraints/psc_part_func.sdc"]
vars = { CLK_PERIOD = "888.888" }

[[mode]]
name = "shift"
sdc = ["constraints/psc_part_shift.sdc"]
vars = { CLK_PERIOD = "888.888" }

# every port is registered beside its pin; an input keeps 250 ps of the period inside the
# partition and an output 150 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.638]
output_ns = [0.0, 0.738]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"
