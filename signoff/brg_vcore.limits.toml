# brg_vcore: the specification's limits for the block level

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the 31,000-instance estimate
cells = 62000

[limits]
# 24 mV of the 1.08 V slow-corner supply
ir_drop_pct = 2.22

[power]
corner = "slow_1p08V_125C"

[timing]
max_slew_ns = 1.0
# crossings and asynchronous inputs: one link-clock period at most
max_delay_ns = 7.4

# functional clocks
[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "dsi_byteclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 20 MHz on every clock port
[[timing.clock]]
name = "lclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "dsi_byteclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.2]

# DSI PPI, west edge
[[timing.port]]
name = "ppi_*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 10

# eDP lanes, east edge
[[timing.port]]
name = "edp_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# register ring and status, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan access in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# drivers and loads of all other ports in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "ir_drop_mv"
max = 24.0

# throughput: 8 DSI bytes per byte clock in, 16 link symbols per link clock out
[[goal]]
figure = "bench_dsi_bytes_per_clk_x100"
min = 800

[[goal]]
figure = "bench_link_symbols_per_clk_x100"
min = 1600

[[goal]]
figure = "bench_underflows"
max = 0

# 1920x1200 at 60 Hz on two HBR2 lanes
[[goal]]
figure = "bench_wuxga2_underflows"
max = 0

# outline fixed at RTL freeze: 52% starting utilization at 1.6:1,
# die 1974.72 x 1247.40 um
[[goal]]
figure = "die_area_um2"
max = 2463300
