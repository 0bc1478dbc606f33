# Power and static drop in the workload's sustained window, run by make signoff-window (--only
# power,ir,goals) on a release's build. It cannot include signoff/wme.limits.toml, whose power window
# starts at 0, so it repeats the kit, clocks and port loads that the power check reads.
include = ["signoff/wme.common.toml"]
design = "design.json"
kind = "block"
kit = "ihp-sg13g2"

# The block grid's share of the 2% drop limit. The chip's network down to the TopMetal1 straps takes
# the other 1%, since the drops of the two levels add.
[limits]
ir_drop_pct = 1

[vars]
stage = "6_final"
build = "build/wme"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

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

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The throughput window of run_workload in the testbench: 1,000 clk_core cycles from the edge at
# which both slots have given 40 outputs. The bench rounds each half period to the picosecond, so
# a cycle takes 6.668 ns. scripts/workload_window.sh prints the window and checks this table.
[power]
workload = "test=workload"
mode = "func"
from_ns = 186934.046
to_ns = 193602.046

# Release 1.3 (build of 70aea3b) gave 92.73 mW in this window, and the spare cells of release 1.4
# may add 0.3 mW (1.2 gave 96.73 mW, the goal of 1.3)
[[goal]]
figure = "power_mw"
max = 93.03
