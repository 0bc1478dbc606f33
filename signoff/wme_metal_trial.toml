# Sign-off configuration of the metal-only change trial on a copy of the release 1.4 database
include = ["signoff/wme.limits.toml", "signoff/wme.common.toml"]
design = "design.json"
patience = 3

# The trial's folder and the release build that it starts from
[vars]
build = "build/wme_metal"
release = "build/wme"

# The trial keeps the function, so equiv compares it with the release's synthesis
[files]
synth = "$release/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Kept: the base layers (every cell, filler and spare in its place, so only metal masks change),
# ports, pins and their order, the outline, the clock tree, and the logic up to a buffer and an
# inverter pair. Not kept: the metal layers of the changed nets and of those over their pins.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers", "logic"]
reason = "a metal-only change leaves every base layer, the chip's view of the block and the clock tree as released; the trial puts a spare buffer into one net and a spare inverter pair into another, which keeps the function"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The stage routes 17 nets: the two nets that the buffer and the pair split, the three new nets,
# two tie nets that lose a load, and 10 nets whose Metal1, Via1 or Metal2 lay over a pin of the
# change. Sign-off counted 14 of them on the trial.
[[goal]]
figure = "nets_rerouted"
max = 17
