include = "signoff/vif_demod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/vif_demod.v"
def = "build/flow/8_final.def"
gds = "build/flow/vif_demod.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS IN THE OTHER MODE
# The functional ports keep their functional budgets in shift mode, and the scan ports keep a
# budget inside the core period in functional mode, so that every port stays timed in both.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "agc_*"
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "vid_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "bb_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# SCAN ENABLE
# Shift mode times scan_en on both clocks. The crossing bounds leave it 2.0 ns outside.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# DECKS
# The block has over 10,000 cells, so the main rules run as at a release; the extra rules
# did not finish in 90 minutes on this die.
[decks]
extra_rules = false

# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "rst_core_n is asserted and released through two clk_core flops, and rst_host_n is asserted at once and released through two clk_host flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
modes = ["shift"]
reason = "test mode takes each reset straight from its pin to its domain, past the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.core_req_q"]
reason = "the host request level crosses to clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.we_q", "u_host.addr_q", "u_host.wdata_q", "u_host.select_copy_q", "u_host.pointer_copy_q"]
reason = "captured request fields, held still until the synchronized request has been served"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done_q"]
reason = "the done level crosses back to clk_host through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "read data, held until the request falls, sampled on the synchronized done"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_q"]
reason = "the interrupt level crosses to clk_host through a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches eight chains by location"

# DROP-IN
# Release 2.0 keeps the outline, rows, pins, pin order and SRAM places of release 1.2. The frame
# is written from the routed DEF of release 1.3, whose ECO kept them (scripts/frame_def.py).
[frozen]
start = "signoff/frame_1_2.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# GOALS OF RELEASE 2.0
# Power on the workload 30% below release 1.3's 45.67 mW, and synthesized cells 13% below its
# 57,631. The own droop is checked by make droop-report.
[[goal]]
figure = "power_mw"
max = 32

[[goal]]
figure = "synth_cells"
max = 50000

# POWER
# Feed points on the TopMetal1 straps, every 150 um along each strap, where the chip's
# TopMetal2 straps cross them. make power-sources rewrites them from the routed DEF.
[power]
mode = "func"
# FEED POINTS (written by scripts/power_sources.py)
sources.VDD = [
  ["TopMetal1", 42.08, 375.0],
  ["TopMetal1", 42.08, 525.0],
  ["TopMetal1", 42.08, 675.0],
  ["TopMetal1", 42.08, 825.0],
  ["TopMetal1", 42.08, 975.0],
  ["TopMetal1", 42.08, 1125.0],
  ["TopMetal1", 42.08, 1275.0],
  ["TopMetal1", 42.08, 1425.0],
  ["TopMetal1", 117.08, 375.0],
  ["TopMetal1", 117.08, 525.0],
  ["TopMetal1", 117.08, 675.0],
  ["TopMetal1", 117.08, 825.0],
  ["TopMetal1", 117.08, 975.0],
  ["TopMetal1", 117.08, 1125.0],
  ["TopMetal1", 117.08, 1275.0],
  ["TopMetal1", 117.08, 1425.0],
  ["TopMetal1", 192.08, 375.0],
  ["TopMetal1", 192.08, 525.0],
  ["TopMetal1", 192.08, 675.0],
  ["TopMetal1", 192.08, 825.0],
  ["TopMetal1", 192.08, 975.0],
  ["TopMetal1", 192.08, 1125.0],
  ["TopMetal1", 192.08, 1275.0],
  ["TopMetal1", 192.08, 1425.0],
  ["TopMetal1", 267.08, 375.0],
  ["TopMetal1", 267.08, 525.0],
  ["TopMetal1", 267.08, 675.0],
  ["TopMetal1", 267.08, 825.0],
  ["TopMetal1", 267.08, 975.0],
  ["TopMetal1", 267.08, 1125.0],
  ["TopMetal1", 267.08, 1275.0],
  ["TopMetal1", 267.08, 1425.0],
  ["TopMetal1", 342.08, 75.0],
  ["TopMetal1", 342.08, 225.0],
  ["TopMetal1", 342.08, 375.0],
  ["TopMetal1", 342.08, 525.0],
  ["TopMetal1", 342.08, 675.0],
  ["TopMetal1", 342.08, 825.0],
  ["TopMetal1", 342.08, 975.0],
  ["TopMetal1", 342.08, 1125.0],
  ["TopMetal1", 342.08, 1275.0],
  ["TopMetal1", 342.08, 1425.0],
  ["TopMetal1", 382.22, 1125.0],
  ["TopMetal1", 382.22, 1275.0],
  ["TopMetal1", 382.22, 1425.0],
  ["TopMetal1", 417.08, 75.0],
  ["TopMetal1", 417.08, 225.0],
  ["TopMetal1", 417.08, 375.0],
  ["TopMetal1", 417.08, 525.0],
  ["TopMetal1", 417.08, 675.0],
  ["TopMetal1", 417.08, 825.0],
  ["TopMetal1", 417.08, 975.0],
  ["TopMetal1", 417.08, 1125.0],
  ["TopMetal1", 417.08, 1275.0],
  ["TopMetal1", 417.08, 1425.0],
  ["TopMetal1", 492.08, 75.0],
  ["TopMetal1", 492.08, 225.0],
  ["TopMetal1", 492.08, 375.0],
  ["TopMetal1", 492.08, 525.0],
  ["TopMetal1", 492.08, 675.0],
  ["TopMetal1", 492.08, 825.0],
  ["TopMetal1", 492.08, 975.0],
  ["TopMetal1", 492.08, 1125.0],
  ["TopMetal1", 492.08, 1275.0],
  ["TopMetal1", 492.08, 1425.0],
  ["TopMetal1", 567.08, 75.0],
  ["TopMetal1", 567.08, 225.0],
  ["TopMetal1", 567.08, 375.0],
  ["TopMetal1", 567.08, 525.0],
  ["TopMetal1", 567.08, 675.0],
  ["TopMetal1", 567.08, 825.0],
  ["TopMetal1", 567.08, 975.0],
  ["TopMetal1", 567.08, 1125.0],
  ["TopMetal1", 567.08, 1275.0],
  ["TopMetal1", 567.08, 1425.0],
  ["TopMetal1", 642.08, 75.0],
  ["TopMetal1", 642.08, 225.0],
  ["TopMetal1", 642.08, 375.0],
  ["TopMetal1", 642.08, 525.0],
  ["TopMetal1", 642.08, 675.0],
  ["TopMetal1", 642.08, 825.0],
  ["TopMetal1", 642.08, 975.0],
  ["TopMetal1", 642.08, 1125.0],
  ["TopMetal1", 642.08, 1275.0],
  ["TopMetal1", 642.08, 1425.0],
  ["TopMetal1", 717.08, 75.0],
  ["TopMetal1", 717.08, 225.0],
  ["TopMetal1", 717.08, 375.0],
  ["TopMetal1", 717.08, 525.0],
  ["TopMetal1", 717.08, 675.0],
  ["TopMetal1", 717.08, 825.0],
  ["TopMetal1", 717.08, 975.0],
  ["TopMetal1", 717.08, 1125.0],
  ["TopMetal1", 717.08, 1275.0],
  ["TopMetal1", 717.08, 1425.0],
  ["TopMetal1", 792.08, 75.0],
  ["TopMetal1", 792.08, 225.0],
  ["TopMetal1", 792.08, 375.0],
  ["TopMetal1", 792.08, 525.0],
  ["TopMetal1", 792.08, 675.0],
  ["TopMetal1", 792.08, 825.0],
  ["TopMetal1", 792.08, 975.0],
  ["TopMetal1", 792.08, 1125.0],
  ["TopMetal1", 792.08, 1275.0],
  ["TopMetal1", 792.08, 1425.0],
  ["TopMetal1", 867.08, 75.0],
  ["TopMetal1", 867.08, 225.0],
  ["TopMetal1", 867.08, 375.0],
  ["TopMetal1", 867.08, 525.0],
  ["TopMetal1", 867.08, 675.0],
  ["TopMetal1", 867.08, 825.0],
  ["TopMetal1", 867.08, 975.0],
  ["TopMetal1", 867.08, 1125.0],
  ["TopMetal1", 867.08, 1275.0],
  ["TopMetal1", 867.08, 1425.0],
  ["TopMetal1", 942.08, 75.0],
  ["TopMetal1", 942.08, 225.0],
  ["TopMetal1", 942.08, 375.0],
  ["TopMetal1", 942.08, 525.0],
  ["TopMetal1", 942.08, 675.0],
  ["TopMetal1", 942.08, 825.0],
  ["TopMetal1", 942.08, 975.0],
  ["TopMetal1", 942.08, 1125.0],
  ["TopMetal1", 942.08, 1275.0],
  ["TopMetal1", 942.08, 1425.0],
  ["TopMetal1", 1017.08, 75.0],
  ["TopMetal1", 1017.08, 225.0],
  ["TopMetal1", 1017.08, 375.0],
  ["TopMetal1", 1017.08, 525.0],
  ["TopMetal1", 1017.08, 675.0],
  ["TopMetal1", 1017.08, 825.0],
  ["TopMetal1", 1017.08, 975.0],
  ["TopMetal1", 1017.08, 1125.0],
  ["TopMetal1", 1017.08, 1275.0],
  ["TopMetal1", 1017.08, 1425.0],
  ["TopMetal1", 1092.08, 75.0],
  ["TopMetal1", 1092.08, 225.0],
  ["TopMetal1", 1092.08, 375.0],
  ["TopMetal1", 1092.08, 525.0],
  ["TopMetal1", 1092.08, 675.0],
  ["TopMetal1", 1092.08, 825.0],
  ["TopMetal1", 1092.08, 975.0],
  ["TopMetal1", 1092.08, 1125.0],
  ["TopMetal1", 1092.08, 1275.0],
  ["TopMetal1", 1092.08, 1425.0],
  ["TopMetal1", 1167.08, 75.0],
  ["TopMetal1", 1167.08, 225.0],
  ["TopMetal1", 1167.08, 375.0],
  ["TopMetal1", 1167.08, 525.0],
  ["TopMetal1", 1167.08, 675.0],
  ["TopMetal1", 1167.08, 825.0],
  ["TopMetal1", 1167.08, 975.0],
  ["TopMetal1", 1167.08, 1125.0],
  ["TopMetal1", 1167.08, 1275.0],
  ["TopMetal1", 1167.08, 1425.0],
  ["TopMetal1", 1242.08, 75.0],
  ["TopMetal1", 1242.08, 225.0],
  ["TopMetal1", 1242.08, 375.0],
  ["TopMetal1", 1242.08, 525.0],
  ["TopMetal1", 1242.08, 675.0],
  ["TopMetal1", 1242.08, 825.0],
  ["TopMetal1", 1242.08, 975.0],
  ["TopMetal1", 1242.08, 1125.0],
  ["TopMetal1", 1242.08, 1275.0],
  ["TopMetal1", 1242.08, 1425.0],
  ["TopMetal1", 1317.08, 75.0],
  ["TopMetal1", 1317.08, 225.0],
  ["TopMetal1", 1317.08, 375.0],
  ["TopMetal1", 1317.08, 525.0],
  ["TopMetal1", 1317.08, 675.0],
  ["TopMetal1", 1317.08, 825.0],
  ["TopMetal1", 1317.08, 975.0],
  ["TopMetal1", 1317.08, 1125.0],
  ["TopMetal1", 1317.08, 1275.0],
  ["TopMetal1", 1317.08, 1425.0],
  ["TopMetal1", 1392.08, 75.0],
  ["TopMetal1", 1392.08, 225.0],
  ["TopMetal1", 1392.08, 375.0],
  ["TopMetal1", 1392.08, 525.0],
  ["TopMetal1", 1392.08, 675.0],
  ["TopMetal1", 1392.08, 825.0],
  ["TopMetal1", 1392.08, 975.0],
  ["TopMetal1", 1392.08, 1125.0],
  ["TopMetal1", 1392.08, 1275.0],
  ["TopMetal1", 1392.08, 1425.0],
  ["TopMetal1", 1467.08, 75.0],
  ["TopMetal1", 1467.08, 225.0],
  ["TopMetal1", 1467.08, 375.0],
  ["TopMetal1", 1467.08, 525.0],
  ["TopMetal1", 1467.08, 675.0],
  ["TopMetal1", 1467.08, 825.0],
  ["TopMetal1", 1467.08, 975.0],
  ["TopMetal1", 1467.08, 1125.0],
  ["TopMetal1", 1467.08, 1275.0],
  ["TopMetal1", 1467.08, 1425.0],
  ["TopMetal1", 1542.08, 75.0],
  ["TopMetal1", 1542.08, 225.0],
  ["TopMetal1", 1542.08, 375.0],
  ["TopMetal1", 1542.08, 525.0],
  ["TopMetal1", 1542.08, 675.0],
  ["TopMetal1", 1542.08, 825.0],
  ["TopMetal1", 1542.08, 975.0],
  ["TopMetal1", 1542.08, 1125.0],
  ["TopMetal1", 1542.08, 1275.0],
  ["TopMetal1", 1542.08, 1425.0],
  ["TopMetal1", 1617.08, 75.0],
  ["TopMetal1", 1617.08, 225.0],
  ["TopMetal1", 1617.08, 375.0],
  ["TopMetal1", 1617.08, 525.0],
  ["TopMetal1", 1617.08, 675.0],
  ["TopMetal1", 1617.08, 825.0],
  ["TopMetal1", 1617.08, 975.0],
  ["TopMetal1", 1617.08, 1125.0],
  ["TopMetal1", 1617.08, 1275.0],
  ["TopMetal1", 1617.08, 1425.0],
  ["TopMetal1", 1692.08, 75.0],
  ["TopMetal1", 1692.08, 225.0],
  ["TopMetal1", 1692.08, 375.0],
  ["TopMetal1", 1692.08, 525.0],
  ["TopMetal1", 1692.08, 675.0],
  ["TopMetal1", 1692.08, 825.0],
  ["TopMetal1", 1692.08, 975.0],
  ["TopMetal1", 1692.08, 1125.0],
  ["TopMetal1", 1692.08, 1275.0],
  ["TopMetal1", 1692.08, 1425.0],
  ["TopMetal1", 1767.08, 75.0],
  ["TopMetal1", 1767.08, 225.0],
  ["TopMetal1", 1767.08, 375.0],
  ["TopMetal1", 1767.08, 525.0],
  ["TopMetal1", 1767.08, 675.0],
  ["TopMetal1", 1767.08, 825.0],
  ["TopMetal1", 1767.08, 975.0],
  ["TopMetal1", 1767.08, 1125.0],
  ["TopMetal1", 1767.08, 1275.0],
  ["TopMetal1", 1767.08, 1425.0],
  ["TopMetal1", 1842.08, 75.0],
  ["TopMetal1", 1842.08, 225.0],
  ["TopMetal1", 1842.08, 375.0],
  ["TopMetal1", 1842.08, 525.0],
  ["TopMetal1", 1842.08, 675.0],
  ["TopMetal1", 1842.08, 825.0],
  ["TopMetal1", 1842.08, 975.0],
  ["TopMetal1", 1842.08, 1125.0],
  ["TopMetal1", 1842.08, 1275.0],
  ["TopMetal1", 1842.08, 1425.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 375.0],
  ["TopMetal1", 30.08, 525.0],
  ["TopMetal1", 30.08, 675.0],
  ["TopMetal1", 30.08, 825.0],
  ["TopMetal1", 30.08, 975.0],
  ["TopMetal1", 30.08, 1125.0],
  ["TopMetal1", 30.08, 1275.0],
  ["TopMetal1", 30.08, 1425.0],
  ["TopMetal1", 105.08, 375.0],
  ["TopMetal1", 105.08, 525.0],
  ["TopMetal1", 105.08, 675.0],
  ["TopMetal1", 105.08, 825.0],
  ["TopMetal1", 105.08, 975.0],
  ["TopMetal1", 105.08, 1125.0],
  ["TopMetal1", 105.08, 1275.0],
  ["TopMetal1", 105.08, 1425.0],
  ["TopMetal1", 180.08, 375.0],
  ["TopMetal1", 180.08, 525.0],
  ["TopMetal1", 180.08, 675.0],
  ["TopMetal1", 180.08, 825.0],
  ["TopMetal1", 180.08, 975.0],
  ["TopMetal1", 180.08, 1125.0],
  ["TopMetal1", 180.08, 1275.0],
  ["TopMetal1", 180.08, 1425.0],
  ["TopMetal1", 255.08, 375.0],
  ["TopMetal1", 255.08, 525.0],
  ["TopMetal1", 255.08, 675.0],
  ["TopMetal1", 255.08, 825.0],
  ["TopMetal1", 255.08, 975.0],
  ["TopMetal1", 255.08, 1125.0],
  ["TopMetal1", 255.08, 1275.0],
  ["TopMetal1", 255.08, 1425.0],
  ["TopMetal1", 330.08, 75.0],
  ["TopMetal1", 330.08, 225.0],
  ["TopMetal1", 330.08, 375.0],
  ["TopMetal1", 330.08, 525.0],
  ["TopMetal1", 330.08, 675.0],
  ["TopMetal1", 330.08, 825.0],
  ["TopMetal1", 330.08, 975.0],
  ["TopMetal1", 330.08, 1125.0],
  ["TopMetal1", 330.08, 1275.0],
  ["TopMetal1", 330.08, 1425.0],
  ["TopMetal1", 391.34, 1125.0],
  ["TopMetal1", 391.34, 1275.0],
  ["TopMetal1", 391.34, 1425.0],
  ["TopMetal1", 405.08, 75.0],
  ["TopMetal1", 405.08, 225.0],
  ["TopMetal1", 405.08, 375.0],
  ["TopMetal1", 405.08, 525.0],
  ["TopMetal1", 405.08, 675.0],
  ["TopMetal1", 405.08, 825.0],
  ["TopMetal1", 405.08, 975.0],
  ["TopMetal1", 405.08, 1125.0],
  ["TopMetal1", 405.08, 1275.0],
  ["TopMetal1", 405.08, 1425.0],
  ["TopMetal1", 480.08, 75.0],
  ["TopMetal1", 480.08, 225.0],
  ["TopMetal1", 480.08, 375.0],
  ["TopMetal1", 480.08, 525.0],
  ["TopMetal1", 480.08, 675.0],
  ["TopMetal1", 480.08, 825.0],
  ["TopMetal1", 480.08, 975.0],
  ["TopMetal1", 480.08, 1125.0],
  ["TopMetal1", 480.08, 1275.0],
  ["TopMetal1", 480.08, 1425.0],
  ["TopMetal1", 555.08, 75.0],
  ["TopMetal1", 555.08, 225.0],
  ["TopMetal1", 555.08, 375.0],
  ["TopMetal1", 555.08, 525.0],
  ["TopMetal1", 555.08, 675.0],
  ["TopMetal1", 555.08, 825.0],
  ["TopMetal1", 555.08, 975.0],
  ["TopMetal1", 555.08, 1125.0],
  ["TopMetal1", 555.08, 1275.0],
  ["TopMetal1", 555.08, 1425.0],
  ["TopMetal1", 630.08, 75.0],
  ["TopMetal1", 630.08, 225.0],
  ["TopMetal1", 630.08, 375.0],
  ["TopMetal1", 630.08, 525.0],
  ["TopMetal1", 630.08, 675.0],
  ["TopMetal1", 630.08, 825.0],
  ["TopMetal1", 630.08, 975.0],
  ["TopMetal1", 630.08, 1125.0],
  ["TopMetal1", 630.08, 1275.0],
  ["TopMetal1", 630.08, 1425.0],
  ["TopMetal1", 705.08, 75.0],
  ["TopMetal1", 705.08, 225.0],
  ["TopMetal1", 705.08, 375.0],
  ["TopMetal1", 705.08, 525.0],
  ["TopMetal1", 705.08, 675.0],
  ["TopMetal1", 705.08, 825.0],
  ["TopMetal1", 705.08, 975.0],
  ["TopMetal1", 705.08, 1125.0],
  ["TopMetal1", 705.08, 1275.0],
  ["TopMetal1", 705.08, 1425.0],
  ["TopMetal1", 780.08, 75.0],
  ["TopMetal1", 780.08, 225.0],
  ["TopMetal1", 780.08, 375.0],
  ["TopMetal1", 780.08, 525.0],
  ["TopMetal1", 780.08, 675.0],
  ["TopMetal1", 780.08, 825.0],
  ["TopMetal1", 780.08, 975.0],
  ["TopMetal1", 780.08, 1125.0],
  ["TopMetal1", 780.08, 1275.0],
  ["TopMetal1", 780.08, 1425.0],
  ["TopMetal1", 855.08, 75.0],
  ["TopMetal1", 855.08, 225.0],
  ["TopMetal1", 855.08, 375.0],
  ["TopMetal1", 855.08, 525.0],
  ["TopMetal1", 855.08, 675.0],
  ["TopMetal1", 855.08, 825.0],
  ["TopMetal1", 855.08, 975.0],
  ["TopMetal1", 855.08, 1125.0],
  ["TopMetal1", 855.08, 1275.0],
  ["TopMetal1", 855.08, 1425.0],
  ["TopMetal1", 930.08, 75.0],
  ["TopMetal1", 930.08, 225.0],
  ["TopMetal1", 930.08, 375.0],
  ["TopMetal1", 930.08, 525.0],
  ["TopMetal1", 930.08, 675.0],
  ["TopMetal1", 930.08, 825.0],
  ["TopMetal1", 930.08, 975.0],
  ["TopMetal1", 930.08, 1125.0],
  ["TopMetal1", 930.08, 1275.0],
  ["TopMetal1", 930.08, 1425.0],
  ["TopMetal1", 1005.08, 75.0],
  ["TopMetal1", 1005.08, 225.0],
  ["TopMetal1", 1005.08, 375.0],
  ["TopMetal1", 1005.08, 525.0],
  ["TopMetal1", 1005.08, 675.0],
  ["TopMetal1", 1005.08, 825.0],
  ["TopMetal1", 1005.08, 975.0],
  ["TopMetal1", 1005.08, 1125.0],
  ["TopMetal1", 1005.08, 1275.0],
  ["TopMetal1", 1005.08, 1425.0],
  ["TopMetal1", 1080.08, 75.0],
  ["TopMetal1", 1080.08, 225.0],
  ["TopMetal1", 1080.08, 375.0],
  ["TopMetal1", 1080.08, 525.0],
  ["TopMetal1", 1080.08, 675.0],
  ["TopMetal1", 1080.08, 825.0],
  ["TopMetal1", 1080.08, 975.0],
  ["TopMetal1", 1080.08, 1125.0],
  ["TopMetal1", 1080.08, 1275.0],
  ["TopMetal1", 1080.08, 1425.0],
  ["TopMetal1", 1155.08, 75.0],
  ["TopMetal1", 1155.08, 225.0],
  ["TopMetal1", 1155.08, 375.0],
  ["TopMetal1", 1155.08, 525.0],
  ["TopMetal1", 1155.08, 675.0],
  ["TopMetal1", 1155.08, 825.0],
  ["TopMetal1", 1155.08, 975.0],
  ["TopMetal1", 1155.08, 1125.0],
  ["TopMetal1", 1155.08, 1275.0],
  ["TopMetal1", 1155.08, 1425.0],
  ["TopMetal1", 1230.08, 75.0],
  ["TopMetal1", 1230.08, 225.0],
  ["TopMetal1", 1230.08, 375.0],
  ["TopMetal1", 1230.08, 525.0],
  ["TopMetal1", 1230.08, 675.0],
  ["TopMetal1", 1230.08, 825.0],
  ["TopMetal1", 1230.08, 975.0],
  ["TopMetal1", 1230.08, 1125.0],
  ["TopMetal1", 1230.08, 1275.0],
  ["TopMetal1", 1230.08, 1425.0],
  ["TopMetal1", 1305.08, 75.0],
  ["TopMetal1", 1305.08, 225.0],
  ["TopMetal1", 1305.08, 375.0],
  ["TopMetal1", 1305.08, 525.0],
  ["TopMetal1", 1305.08, 675.0],
  ["TopMetal1", 1305.08, 825.0],
  ["TopMetal1", 1305.08, 975.0],
  ["TopMetal1", 1305.08, 1125.0],
  ["TopMetal1", 1305.08, 1275.0],
  ["TopMetal1", 1305.08, 1425.0],
  ["TopMetal1", 1380.08, 75.0],
  ["TopMetal1", 1380.08, 225.0],
  ["TopMetal1", 1380.08, 375.0],
  ["TopMetal1", 1380.08, 525.0],
  ["TopMetal1", 1380.08, 675.0],
  ["TopMetal1", 1380.08, 825.0],
  ["TopMetal1", 1380.08, 975.0],
  ["TopMetal1", 1380.08, 1125.0],
  ["TopMetal1", 1380.08, 1275.0],
  ["TopMetal1", 1380.08, 1425.0],
  ["TopMetal1", 1455.08, 75.0],
  ["TopMetal1", 1455.08, 225.0],
  ["TopMetal1", 1455.08, 375.0],
  ["TopMetal1", 1455.08, 525.0],
  ["TopMetal1", 1455.08, 675.0],
  ["TopMetal1", 1455.08, 825.0],
  ["TopMetal1", 1455.08, 975.0],
  ["TopMetal1", 1455.08, 1125.0],
  ["TopMetal1", 1455.08, 1275.0],
  ["TopMetal1", 1455.08, 1425.0],
  ["TopMetal1", 1530.08, 75.0],
  ["TopMetal1", 1530.08, 225.0],
  ["TopMetal1", 1530.08, 375.0],
  ["TopMetal1", 1530.08, 525.0],
  ["TopMetal1", 1530.08, 675.0],
  ["TopMetal1", 1530.08, 825.0],
  ["TopMetal1", 1530.08, 975.0],
  ["TopMetal1", 1530.08, 1125.0],
  ["TopMetal1", 1530.08, 1275.0],
  ["TopMetal1", 1530.08, 1425.0],
  ["TopMetal1", 1605.08, 75.0],
  ["TopMetal1", 1605.08, 225.0],
  ["TopMetal1", 1605.08, 375.0],
  ["TopMetal1", 1605.08, 525.0],
  ["TopMetal1", 1605.08, 675.0],
  ["TopMetal1", 1605.08, 825.0],
  ["TopMetal1", 1605.08, 975.0],
  ["TopMetal1", 1605.08, 1125.0],
  ["TopMetal1", 1605.08, 1275.0],
  ["TopMetal1", 1605.08, 1425.0],
  ["TopMetal1", 1680.08, 75.0],
  ["TopMetal1", 1680.08, 225.0],
  ["TopMetal1", 1680.08, 375.0],
  ["TopMetal1", 1680.08, 525.0],
  ["TopMetal1", 1680.08, 675.0],
  ["TopMetal1", 1680.08, 825.0],
  ["TopMetal1", 1680.08, 975.0],
  ["TopMetal1", 1680.08, 1125.0],
  ["TopMetal1", 1680.08, 1275.0],
  ["TopMetal1", 1680.08, 1425.0],
  ["TopMetal1", 1755.08, 75.0],
  ["TopMetal1", 1755.08, 225.0],
  ["TopMetal1", 1755.08, 375.0],
  ["TopMetal1", 1755.08, 525.0],
  ["TopMetal1", 1755.08, 675.0],
  ["TopMetal1", 1755.08, 825.0],
  ["TopMetal1", 1755.08, 975.0],
  ["TopMetal1", 1755.08, 1125.0],
  ["TopMetal1", 1755.08, 1275.0],
  ["TopMetal1", 1755.08, 1425.0],
  ["TopMetal1", 1830.08, 75.0],
  ["TopMetal1", 1830.08, 225.0],
  ["TopMetal1", 1830.08, 375.0],
  ["TopMetal1", 1830.08, 525.0],
  ["TopMetal1", 1830.08, 675.0],
  ["TopMetal1", 1830.08, 825.0],
  ["TopMetal1", 1830.08, 975.0],
  ["TopMetal1", 1830.08, 1125.0],
  ["TopMetal1", 1830.08, 1275.0],
  ["TopMetal1", 1830.08, 1425.0],
]
# END OF FEED POINTS
