# urr_slice: the hardened slice partition, placed eight times in urr_top
kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 30,000 cells
cells = 60000

[limits]
# the slice's share of the 2% static drop; the top holds the other 1.5%
ir_drop_pct = 0.5

[routing]
# slices route on M1 to M6
top_layer = "M6"

[power]
# the specification's assumption for static drop
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_64x28 = 0.5 }

# core clock, 1.35 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# twelve 128x64 two-port and two 64x28 single-port SRAMs, by their LEF outlines
[[goal]]
figure = "macro_area_um2"
min = 3546.0

# slice outline at RTL freeze: 162.54 x 61.29 um, the core sized for 62%
# starting utilization of the synthesized cells (scan flops counted) and SRAMs
[[goal]]
figure = "die_area_um2"
max = 9963.0
