# Waveform math engine on IHP SG13G2, long-life grade: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# The specification's planned size, about 31,000 cells; sign-off holds the synthesized logic cells
# to 1.5 times this
cells = 31000

[limits]
ir_drop_pct = 2

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Data nets; the SDC also sets 0.5 ns on clock paths
[timing]
max_slew_ns = 1.0

# Functional and at-speed capture clocks; clk_core at the 150 MHz grade of release 1.2 (half of a
# 300 MHz acquisition memory controller; release 1.1 and earlier ran at 135 MHz, 7.407 ns)
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz on both clock pins
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Source streams and their ready outputs, west edge
[[timing.port]]
name = "src*"
modes = ["func", "capture", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Math output stream, east edge
[[timing.port]]
name = "math*"
modes = ["func", "capture", "shift"]
output_ns = [0.0, 3.0]

# APB3 on pclk, north edge
[[timing.port]]
name = "apb*"
modes = ["func", "capture", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan enable and chains in shift, north edge; test-only in the other modes
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# One math sample every cycle at full load
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Input-to-output latency, deskew 0
[[goal]]
figure = "bench_latency_cycles"
max = 22

# Outline fixed at RTL freeze: 52% starting utilization, 1.5:1, die 1,752.48 x 1,179.36 um
[[goal]]
figure = "die_area_um2"
max = 2066805

# Power of release 1.3, clock gating at the 150 MHz grade: the workload run (the testbench's run
# named workload, with the locked stimulus tests/cases/workload.hex), whole, from its start, in
# the functional mode at the typical corner; at most half of release 1.2's 29.9 mW
[power]
workload = "test=workload"
mode = "func"
from_ns = 0

[[goal]]
figure = "power_mw"
max = 15.0
