kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # twice the estimate of 33,000 placed cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload's power

[routing]
top_layer = "TopMetal1"            # clock trunks; other nets stay on Metal1 to Metal5
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk*"
modes = ["capture", "shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# GOALS

[[goal]]
figure = "bench_aes256_mbps"       # sustained maximum-size GCM-AES-256 frames
min = 2150

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 14

# OUTLINE
# Set at RTL freeze: (1.271 mm2 of scan-inserted cells + 1.431 mm2 of macros) / 0.52 = 5.196 mm2 of core
# at 1.3 to 1, 2598.72 x 1999.62 um, with 56.7 um for the ring above and below: 2746.56 x 2113.02 um.

[[goal]]
figure = "die_area_um2"
min = 5745000
max = 5803600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.295
max = 1.305
