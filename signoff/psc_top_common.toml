patience = 3

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# bump feed points on the M9 straps, as the grid stage writes them to
# build/psc_top/reports/power_sources.toml
[power]
sources.VDD = [
  ["M9", 14.036, 17.820], ["M9", 22.036, 17.820], ["M9", 14.036, 77.820], ["M9", 22.036, 77.820],
  ["M9", 14.036, 137.820], ["M9", 22.036, 137.820], ["M9", 14.036, 197.820], ["M9", 22.036, 197.820],
  ["M9", 14.036, 257.820], ["M9", 22.036, 257.820], ["M9", 46.036, 47.820], ["M9", 54.036, 47.820],
  ["M9", 46.036, 107.820], ["M9", 54.036, 107.820], ["M9", 46.036, 167.820], ["M9", 54.036, 167.820],
  ["M9", 46.036, 227.820], ["M9", 54.036, 227.820], ["M9", 46.036, 287.820], ["M9", 54.036, 287.820],
  ["M9", 70.036, 17.820], ["M9", 78.036, 17.820], ["M9", 70.036, 77.820], ["M9", 78.036, 77.820],
  ["M9", 70.036, 137.820], ["M9", 78.036, 137.820], ["M9", 70.036, 197.820], ["M9", 78.036, 197.820],
  ["M9", 70.036, 257.820], ["M9", 78.036, 257.820], ["M9", 102.036, 47.820], ["M9", 110.036, 47.820],
  ["M9", 102.036, 107.820], ["M9", 110.036, 107.820], ["M9", 102.036, 167.820], ["M9", 110.036, 167.820],
  ["M9", 102.036, 227.820], ["M9", 110.036, 227.820], ["M9", 102.036, 287.820], ["M9", 110.036, 287.820],
  ["M9", 134.036, 17.820], ["M9", 142.036, 17.820], ["M9", 134.036, 77.820], ["M9", 142.036, 77.820],
  ["M9", 134.036, 137.820], ["M9", 142.036, 137.820], ["M9", 134.036, 197.820], ["M9", 142.036, 197.820],
  ["M9", 134.036, 257.820], ["M9", 142.036, 257.820], ["M9", 166.036, 47.820], ["M9", 174.036, 47.820],
  ["M9", 166.036, 107.820], ["M9", 174.036, 107.820], ["M9", 166.036, 167.820], ["M9", 174.036, 167.820],
  ["M9", 166.036, 227.820], ["M9", 174.036, 227.820], ["M9", 166.036, 287.820], ["M9", 174.036, 287.820],
  ["M9", 190.036, 17.820], ["M9", 198.036, 17.820], ["M9", 190.036, 77.820], ["M9", 198.036, 77.820],
  ["M9", 190.036, 137.820], ["M9", 198.036, 137.820], ["M9", 190.036, 197.820], ["M9", 198.036, 197.820],
  ["M9", 190.036, 257.820], ["M9", 198.036, 257.820], ["M9", 222.036, 47.820], ["M9", 230.036, 47.820],
  ["M9", 222.036, 107.820], ["M9", 230.036, 107.820], ["M9", 222.036, 167.820], ["M9", 230.036, 167.820],
  ["M9", 222.036, 227.820], ["M9", 230.036, 227.820], ["M9", 222.036, 287.820], ["M9", 230.036, 287.820],
  ["M9", 254.036, 17.820], ["M9", 262.036, 17.820], ["M9", 254.036, 77.820], ["M9", 262.036, 77.820],
  ["M9", 254.036, 137.820], ["M9", 262.036, 137.820], ["M9", 254.036, 197.820], ["M9", 262.036, 197.820],
  ["M9", 254.036, 257.820], ["M9", 262.036, 257.820], ["M9", 286.036, 47.820], ["M9", 294.036, 47.820],
  ["M9", 286.036, 107.820], ["M9", 294.036, 107.820], ["M9", 286.036, 167.820], ["M9", 294.036, 167.820],
  ["M9", 286.036, 227.820], ["M9", 294.036, 227.820], ["M9", 286.036, 287.820], ["M9", 294.036, 287.820],
]
sources.VSS = [
  ["M9", 10.036, 47.820], ["M9", 18.036, 47.820], ["M9", 10.036, 107.820], ["M9", 18.036, 107.820],
  ["M9", 10.036, 167.820], ["M9", 18.036, 167.820], ["M9", 10.036, 227.820], ["M9", 18.036, 227.820],
  ["M9", 10.036, 287.820], ["M9", 18.036, 287.820], ["M9", 42.036, 17.820], ["M9", 50.036, 17.820],
  ["M9", 42.036, 77.820], ["M9", 50.036, 77.820], ["M9", 42.036, 137.820], ["M9", 50.036, 137.820],
  ["M9", 42.036, 197.820], ["M9", 50.036, 197.820], ["M9", 42.036, 257.820], ["M9", 50.036, 257.820],
  ["M9", 74.036, 47.820], ["M9", 82.036, 47.820], ["M9", 74.036, 107.820], ["M9", 82.036, 107.820],
  ["M9", 74.036, 167.820], ["M9", 82.036, 167.820], ["M9", 74.036, 227.820], ["M9", 82.036, 227.820],
  ["M9", 74.036, 287.820], ["M9", 82.036, 287.820], ["M9", 106.036, 17.820], ["M9", 114.036, 17.820],
  ["M9", 106.036, 77.820], ["M9", 114.036, 77.820], ["M9", 106.036, 137.820], ["M9", 114.036, 137.820],
  ["M9", 106.036, 197.820], ["M9", 114.036, 197.820], ["M9", 106.036, 257.820], ["M9", 114.036, 257.820],
  ["M9", 130.036, 47.820], ["M9", 138.036, 47.820], ["M9", 130.036, 107.820], ["M9", 138.036, 107.820],
  ["M9", 130.036, 167.820], ["M9", 138.036, 167.820], ["M9", 130.036, 227.820], ["M9", 138.036, 227.820],
  ["M9", 130.036, 287.820], ["M9", 138.036, 287.820], ["M9", 162.036, 17.820], ["M9", 170.036, 17.820],
  ["M9", 162.036, 77.820], ["M9", 170.036, 77.820], ["M9", 162.036, 137.820], ["M9", 170.036, 137.820],
  ["M9", 162.036, 197.820], ["M9", 170.036, 197.820], ["M9", 162.036, 257.820], ["M9", 170.036, 257.820],
  ["M9", 194.036, 47.820], ["M9", 202.036, 47.820], ["M9", 194.036, 107.820], ["M9", 202.036, 107.820],
  ["M9", 194.036, 167.820], ["M9", 202.036, 167.820], ["M9", 194.036, 227.820], ["M9", 202.036, 227.820],
  ["M9", 194.036, 287.820], ["M9", 202.036, 287.820], ["M9", 226.036, 17.820], ["M9", 234.036, 17.820],
  ["M9", 226.036, 77.820], ["M9", 234.036, 77.820], ["M9", 226.036, 137.820], ["M9", 234.036, 137.820],
  ["M9", 226.036, 197.820], ["M9", 234.036, 197.820], ["M9", 226.036, 257.820], ["M9", 234.036, 257.820],
  ["M9", 250.036, 47.820], ["M9", 258.036, 47.820], ["M9", 250.036, 107.820], ["M9", 258.036, 107.820],
  ["M9", 250.036, 167.820], ["M9", 258.036, 167.820], ["M9", 250.036, 227.820], ["M9", 258.036, 227.820],
  ["M9", 250.036, 287.820], ["M9", 258.036, 287.820], ["M9", 282.036, 17.820], ["M9", 290.036, 17.820],
  ["M9", 282.036, 77.820], ["M9", 290.036, 77.820], ["M9", 282.036, 137.820], ["M9", 290.036, 137.820],
  ["M9", 282.036, 197.820], ["M9", 290.036, 197.820], ["M9", 282.036, 257.820], ["M9", 290.036, 257.820],
]

# the shift mode's APB budget, which the specification leaves to the project
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports keep half the period in the shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement and again in clock tree order once the tree is built"

# outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "bursts are aligned to 32 bytes and at most eight beats long, with a fixed ID, size, burst type, cache type and protection, as the AXI port table specifies"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "asynchronous assertion from outside, released through the two-stage reset synchronizer into clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.stage1"]
reason = "asynchronous assertion from outside, released through the two-stage reset synchronizer into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.config_ack", "u_apb_regs.status_request", "u_apb_regs.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each a single level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_preset_sync.stage2"]
to = ["u_apb_regs.u_sync_error_reset.stage1"]
reason = "the synchronized presetn is the reset of the clk-side record of errors for ERROR_SEEN, which rst_n must not reach, sampled as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
to = ["u_apb_regs.u_sync_engine_reset.stage1"]
reason = "the engine's reset state, read by software in STATUS and used to cancel a pending start, is a level that the pclk side samples"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold"]
to = ["u_apb_regs.config_copy"]
reason = "the configuration is held on the pclk side from the request until the acknowledge returns, and copied into clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_hold", "u_apb_regs.error_hold"]
to = ["u_apb_regs.status_copy", "u_apb_regs.error_copy"]
reason = "the status and the record of errors taken since the last capture are held on the clk side from their capture until the request drops, and copied into pclk only on the synchronized acknowledge; rst_n can end a handshake after its capture, and the same request is then captured again, at the earliest one minimum rst_n length later, while the copy loads within 3 pclk cycles of the acknowledge"
