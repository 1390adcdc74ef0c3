include = ["signoff/psc_top.limits.toml", "signoff/psc_top_common.toml"]
design = "designs/psc_top_eco.json"

# the patched RTL as synthesized, and the top after the ECO on release 1.1.1's routed database
[files]
synth = "build/psc_top_eco/synth/synth.v"
def = "build/psc_top_eco/final.def"
gds = "build/psc_top_eco/final.gds"

# The AXI read master's unit bench, which reaches saturation and drives the frame start at its
# ports; it counts for coverage and mutants of the patched RTL. The top bench with the assertions
# on both copies of the status reaches into the RTL, which the mutants' flattened RTL does not
# keep, so make eco-bench runs it instead.
[[extra_bench]]
top = "psc_axi_read_tb"
files = ["build/psc_top_eco/src/rtl/psc_pkg.sv", "build/psc_top_eco/src/rtl/psc_clock_gate.sv",
         "build/psc_top_eco/src/rtl/psc_axi_read.sv", "build/psc_top_eco/src/tb/models/ICGx1_ASAP7_75t_L.sv",
         "build/psc_top_eco/src/tb/psc_axi_read_tb.sv"]
plusargs = ["+test=errors"]

# The released top's final layout, which the build makes again from rtl/ and the layout scripts.
# The except list is written by make eco-frozen-list, and make eco-checks holds it equal to the
# ECO's cells removed and new flip-flops.
[frozen]
start = "build/psc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells removed are the logic that the replaced cones of the read data and slave error registers leave driving nothing, each shown to lie only in their fan-in by make eco-checks; the 63 flip-flops of the ERROR fields and their status copies are new sinks on existing leaves of their own clock gates and roots"
except = [
  "_29574_",
  "_29581_",
  "_29582_",
  "_29585_",
  "_29586_",
  "_29587_",
  "_29588_",
  "_29590_",
  "_29592_",
  "_29593_",
  "_29594_",
  "_29595_",
  "_29596_",
  "_29597_",
  "_29598_",
  "_29599_",
  "_29600_",
  "_29601_",
  "_29602_",
  "_29603_",
  "_29604_",
  "_29605_",
  "_29606_",
  "_29607_",
  "_29608_",
  "_29609_",
  "_29610_",
  "_29611_",
  "_29612_",
  "_29613_",
  "_29614_",
  "_29615_",
  "_29616_",
  "_29617_",
  "_29618_",
  "_29619_",
  "_29620_",
  "_29621_",
  "_29622_",
  "_29623_",
  "_29624_",
  "_29625_",
  "_29626_",
  "_29627_",
  "_29628_",
  "_29629_",
  "_29630_",
  "_29631_",
  "_29632_",
  "_29633_",
  "_29634_",
  "_29635_",
  "_29636_",
  "_29637_",
  "_29638_",
  "_29639_",
  "_29640_",
  "_29641_",
  "_29642_",
  "_29643_",
  "_29644_",
  "_29645_",
  "_29646_",
  "_29647_",
  "_29648_",
  "_29649_",
  "_29650_",
  "_29651_",
  "_29652_",
  "_29653_",
  "_29654_",
  "_29655_",
  "_29656_",
  "_29657_",
  "_29658_",
  "_29659_",
  "_29660_",
  "_29661_",
  "_29662_",
  "_29663_",
  "_29664_",
  "_29665_",
  "_29666_",
  "_29667_",
  "_29668_",
  "_29669_",
  "_29670_",
  "_29671_",
  "_29672_",
  "_29673_",
  "_29674_",
  "_29675_",
  "_29676_",
  "_29677_",
  "_29678_",
  "_29679_",
  "_29680_",
  "_29681_",
  "_29682_",
  "_34767_",
  "_34768_",
  "_34769_",
  "_34770_",
  "_34771_",
  "hold5810",
  "rebuffer2919",
  "rebuffer3055",
  "u_apb_regs.status_copy[147]$_DFF_P_",
  "u_apb_regs.status_copy[148]$_DFF_P_",
  "u_apb_regs.status_copy[149]$_DFF_P_",
  "u_apb_regs.status_copy[150]$_DFF_P_",
  "u_apb_regs.status_copy[151]$_DFF_P_",
  "u_apb_regs.status_copy[152]$_DFF_P_",
  "u_apb_regs.status_copy[153]$_DFF_P_",
  "u_apb_regs.status_copy[154]$_DFF_P_",
  "u_apb_regs.status_copy[155]$_DFF_P_",
  "u_apb_regs.status_copy[156]$_DFF_P_",
  "u_apb_regs.status_copy[157]$_DFF_P_",
  "u_apb_regs.status_copy[158]$_DFF_P_",
  "u_apb_regs.status_copy[159]$_DFF_P_",
  "u_apb_regs.status_copy[160]$_DFF_P_",
  "u_apb_regs.status_copy[161]$_DFF_P_",
  "u_apb_regs.status_copy[162]$_DFF_P_",
  "u_apb_regs.status_copy[163]$_DFF_P_",
  "u_apb_regs.status_copy[164]$_DFF_P_",
  "u_apb_regs.status_copy[165]$_SDFF_PP0_",
  "u_apb_regs.status_copy[166]$_SDFF_PP0_",
  "u_apb_regs.status_copy[167]$_SDFF_PP0_",
  "u_apb_regs.status_hold[147]$_DFF_P_",
  "u_apb_regs.status_hold[148]$_DFF_P_",
  "u_apb_regs.status_hold[149]$_DFF_P_",
  "u_apb_regs.status_hold[150]$_DFF_P_",
  "u_apb_regs.status_hold[151]$_DFF_P_",
  "u_apb_regs.status_hold[152]$_DFF_P_",
  "u_apb_regs.status_hold[153]$_DFF_P_",
  "u_apb_regs.status_hold[154]$_DFF_P_",
  "u_apb_regs.status_hold[155]$_DFF_P_",
  "u_apb_regs.status_hold[156]$_DFF_P_",
  "u_apb_regs.status_hold[157]$_DFF_P_",
  "u_apb_regs.status_hold[158]$_DFF_P_",
  "u_apb_regs.status_hold[159]$_DFF_P_",
  "u_apb_regs.status_hold[160]$_DFF_P_",
  "u_apb_regs.status_hold[161]$_DFF_P_",
  "u_apb_regs.status_hold[162]$_DFF_P_",
  "u_apb_regs.status_hold[163]$_DFF_P_",
  "u_apb_regs.status_hold[164]$_DFF_P_",
  "u_apb_regs.status_hold[165]$_DFF_P_",
  "u_apb_regs.status_hold[166]$_DFF_P_",
  "u_apb_regs.status_hold[167]$_DFF_P_",
  "u_axi_read.error_count[0]$_SDFFE_PP0P_",
  "u_axi_read.error_count[10]$_SDFFE_PP0P_",
  "u_axi_read.error_count[11]$_SDFFE_PP0P_",
  "u_axi_read.error_count[12]$_SDFFE_PP0P_",
  "u_axi_read.error_count[13]$_SDFFE_PP0P_",
  "u_axi_read.error_count[14]$_SDFFE_PP0P_",
  "u_axi_read.error_count[15]$_SDFFE_PP0P_",
  "u_axi_read.error_count[1]$_SDFFE_PP0P_",
  "u_axi_read.error_count[2]$_SDFFE_PP0P_",
  "u_axi_read.error_count[3]$_SDFFE_PP0P_",
  "u_axi_read.error_count[4]$_SDFFE_PP0P_",
  "u_axi_read.error_count[5]$_SDFFE_PP0P_",
  "u_axi_read.error_count[6]$_SDFFE_PP0P_",
  "u_axi_read.error_count[7]$_SDFFE_PP0P_",
  "u_axi_read.error_count[8]$_SDFFE_PP0P_",
  "u_axi_read.error_count[9]$_SDFFE_PP0P_",
  "u_axi_read.error_id$_SDFF_PP0_",
  "u_axi_read.error_last$_SDFF_PP0_",
  "u_axi_read.error_resp[0]$_SDFFE_PP0P_",
  "u_axi_read.error_resp[1]$_SDFFE_PP0P_",
  "u_axi_read.error_stray$_SDFF_PP0_",
]

# the ECO adds at most about 4% of the top's cells
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
