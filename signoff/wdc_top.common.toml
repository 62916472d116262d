# ==============================================================
# wdc_top.common.toml  Top sign-off settings of every release
# ==============================================================
# Included by the release 1.0 top, its release 1.1 ECO and the release 2.0
# top, which differ in their design description, files, engine views and,
# for the ECO, its [frozen] table.

[[mode]]
name = "func"
sdc = ["constraints/wdc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wdc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wdc_top.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains replace the plain flops after placement; the RTL ties the scan outputs low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain changes from hclk to clk"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "req*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ret*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "s_ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name     = "tms"
input_ns = [10.0, 10.0]

[[timing.port]]
name     = "tdi"
input_ns = [10.0, 10.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 5.0]

# In shift the tester drives the bypassed resets in step with the clocks
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "hresetn"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arid[3]",
          "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "bursts start on 16-byte words, are 1 to 4 beats of 16 bytes, INCR, with fixed cache and protection attributes; at most eight engines need ids 0 to 7 only"

[[allow]]
what   = "unread_input"
names  = ["s_ahb_haddr[0]", "s_ahb_haddr[1]", "s_ahb_haddr[14]", "s_ahb_haddr[15]", "s_ahb_haddr[16]", "s_ahb_haddr[17]",
          "s_ahb_haddr[18]", "s_ahb_haddr[19]", "s_ahb_haddr[20]", "s_ahb_haddr[21]", "s_ahb_haddr[22]", "s_ahb_haddr[23]",
          "s_ahb_haddr[24]", "s_ahb_haddr[25]", "s_ahb_haddr[26]", "s_ahb_haddr[27]", "s_ahb_haddr[28]", "s_ahb_haddr[29]",
          "s_ahb_haddr[30]", "s_ahb_haddr[31]", "s_ahb_hburst", "s_ahb_hprot", "s_ahb_htrans[0]"]
reason = "the slave takes word accesses in a 16 KB window that the fabric selects by hsel, one at a time, and needs only htrans[1] to tell a transfer from idle or busy"

# ------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset_sync.stage1_q", "u_clk_reset_sync.stage2_q"]
reason = "clk-domain reset, asserted at once and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hclk_reset_sync.stage1_q", "u_hclk_reset_sync.stage2_q"]
reason = "hclk-domain reset, asserted at once and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clk_reset_sync.stage2_q", "u_hclk_reset_sync.stage2_q"]
reason = "each side of the configuration crossing sees the other domain's synchronized reset through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP is cleared asynchronously, which IEEE 1149.1 allows, and trst_n is released with tms high, so the TAP stays in Test-Logic-Reset whatever the phase of tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_crossing.request_q", "u_cfg_crossing.ack_c_q", "u_tap.start_q", "u_bist_ctrl.tap_done_q"]
reason = "request and acknowledge of the configuration crossing, BIST start from the TAP and BIST done to it, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_crossing.hold_addr_q", "u_cfg_crossing.hold_wdata_q", "u_cfg_crossing.hold_write_q"]
reason = "the held AHB access, taken on the clk side only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_crossing.read_data_c_q"]
reason = "the held read data, taken on the hclk side only when the synchronized acknowledge arrives"

