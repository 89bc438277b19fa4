include = "signoff/urr_top_common.toml"
design = "build/urr_top_eco/design.json"

[files]
synth = "build/urr_top_eco/synth/urr_top.v"
def = "build/urr_top_eco2/final/urr_top.def"
gds = "build/urr_top_eco2/final/urr_top.gds"

# Release 2.1 is a metal-only ECO on the routed top of 2.0: every cell,
# fill included, stays where it was, and new logic goes onto spare cells.
[frozen]
start = "build/urr_top/final/urr_top.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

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
