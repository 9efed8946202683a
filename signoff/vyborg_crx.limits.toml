# vyborg-crx sign-off limits, from the specification's requirements and targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 15.04
uncertainty_ns = [0.05, 0.4512]

[[timing.clock]]
name = ["fha_clk", "fhb_clk"]
modes = ["func"]
period_ns = 8.14
uncertainty_ns = [0.05, 0.2442]

[[timing.clock]]
name = ["air_clk"]
modes = ["func"]
period_ns = 16.28
uncertainty_ns = [0.05, 0.4884]

# scan_clk clocks every domain in test mode, for shift and for the stuck-at
# capture cycle between shifts
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports. Every port is driven by a mid-size buffer and every output sees 20 fF.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Fronthaul links, west edge: 3.7 ns max and 0.3 ns min of 8.14 ns
[[timing.port]]
name = ["fha_*", "fhb_*"]
modes = ["func"]
input_ns = [0.3, 3.7]

# Composite TDM output, east edge: 8.1 ns of 16.28 ns, 0.5 ns hold
[[timing.port]]
name = ["tdm_*"]
modes = ["func"]
output_ns = [-0.5, 8.1]

# AXI4-Lite, north edge: 8.3 ns of 15.04 ns each way
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# Scan shift and capture at 25 MHz: the tester's 16 ns each way of 40 ns, on
# every port
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Throughput of the sustained workload: 8 routes x 15.36 Msps
[[goal]]
figure = "bench_route_msps"
min = 122.88

# Restart test: relock within 20 us, latency within one air sample
[[goal]]
figure = "bench_relock_us"
max = 20.0

[[goal]]
figure = "bench_latency_shift_samples"
max = 1.0

# Outline fixed at RTL freeze: 53% starting utilization at 1.8:1, long side
# east-west, from the frozen netlist's cells after scan replacement and the
# eight SRAMs: die 2,340.48 x 1,300.32 um
[[goal]]
figure = "die_area_um2"
max = 3043373.0
