# Haleakala-DSV guard limits, ECO 2: a metal-only change on release 2.0 (the same limits as the block)

kind = "block"
kit = "asap7"

# Twice the planned 51,000 cells
cells = 102000

# Static drop of 3% at 1.25 times the virus power, stated at the virus power itself
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"

# Macro power for the drop analysis
[power]
corner = "TT"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_64x64 = 1.2

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# West edge, classifier ingress
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East edge, pass and reply streams
[[timing.port]]
name = ["pass_axis_*", "reply_axis_*"]
modes = ["func", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# South edge, ring and seconds timer
[[timing.port]]
name = ["ring_*", "sec_time*"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port and mode
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# One hashed query every 4 cycles in the power-virus workload
[[goal]]
figure = "bench_hash_interval_cycles"
max = 4.0

# Outcome at most 34 cycles after an isolated query's last beat
[[goal]]
figure = "bench_verdict_latency_cycles"
max = 34

# Outline at 54% utilization, 3:2: the placed design with its scan flops, taps and macros
# (about 25,470 um2) over a core of about 47,160 um2, a die of about 271.4 x 180.9 um
[[goal]]
figure = "die_area_um2"
min = 48100
max = 50100

# A metal-only change: release 2.0's cells in their places (fill too), its pins, ports and outline
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
