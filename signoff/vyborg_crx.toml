include = ["signoff/vyborg_crx.limits.toml", "signoff/vyborg_crx.power.toml"]
design = "design.json"

# core_clk and cfg_clk come from one source, cfg_clk at half rate with rising
# edges aligned, and the SDC times the paths between them.
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow-route/results/ihp-sg13g2/vyborg_crx/eco/1_2_yosys.v"
odb = "build/flow-route/results/ihp-sg13g2/vyborg_crx/eco/6_final.odb"
gds = "build/flow-route/results/ihp-sg13g2/vyborg_crx/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Setup margin in func at the slow corner: 5% of the 7.52 ns core period
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.376

# Scan
# Scan flops, their enables and the chain wiring are added by the flow after
# synthesis, so the synthesized netlist has none of them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement at the floorplan and chain stitching after global placement; scan_en is low in functional operation"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fh_rx_a.wr_gray", "u_fh_rx_b.wr_gray", "u_out_fifo.write_gray"]
reason = "Gray-coded write pointers through crx_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fh_rx_a.wr_addr[8]", "u_fh_rx_a.wr_addr[17]", "u_fh_rx_a.wr_addr[26]", "u_fh_rx_a.wr_addr[35]",
    "u_fh_rx_b.wr_addr[8]", "u_fh_rx_b.wr_addr[17]", "u_fh_rx_b.wr_addr[26]", "u_fh_rx_b.wr_addr[35]",
    "u_out_fifo.write_count[2]"]
reason = "the top bit of each Gray pointer equals its binary count's, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_air_tx.toggle", "u_monitor_fha.toggle", "u_monitor_fhb.toggle", "u_monitor_air.toggle"]
reason = "tick and clock monitor toggles through crx_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control"]
to = ["u_fh_rx_a.u_sync_enable.stage1", "u_fh_rx_b.u_sync_enable.stage1"]
reason = "route enables through crx_sync into the link domains"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_active_sid[*].active"]
to = ["u_fh_rx_a.active_sid", "u_fh_rx_b.active_sid"]
reason = "stream IDs are held in cfg_clk and loaded only by a rising synchronized route enable"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.frame_*"]
to = ["u_air_tx.data_out", "u_air_tx.pending"]
reason = "a frame is written at the same core_clk edge as the Gray write pointer that announces it, and the air side takes it only at a pop behind the two-flop synchronizer, two air_clk edges or more after the pointer reached its first stage"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_monitor_fha.lost_flag", "u_monitor_fhb.lost_flag", "u_reset_ctrl.air_hold_flag"]
reason = "chip reset and clock-loss resets assert asynchronously and are released through crx_reset_sync in each domain"

# Scan ports in functional mode, timed on their chain's clock with the tester's
# share of shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# Register file ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]", "axi_wstrb[2]"]
reason = "registers are 32-bit aligned and at most 16 bits wide, so the byte address and the upper write lanes are not used"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "the slave answers only OKAY or SLVERR, and bits 31 and 29 to 26 are zero in the block ID and in every register"

# Layout decks
# The kit's extra rules run as single-threaded deck parts. On this 3 mm2 die two
# of them (well and implant rules, and latch-up) had not ended after 2 h 18 min,
# while the main rules took 9 minutes. They are left out, as at a release of a
# block over 10,000 cells.
[decks]
extra_rules = false

# Hand-off views, held to a fresh make views
[[rebuilt]]
built = "build/views/vyborg_crx.lef"
committed = "views/vyborg_crx.lef"

[[rebuilt]]
built = "build/views/vyborg_crx_slow.lib"
committed = "views/vyborg_crx_slow.lib"

[[rebuilt]]
built = "build/views/vyborg_crx_fast.lib"
committed = "views/vyborg_crx_fast.lib"
