# urr_top4: the four-slice derivative, spine, west-end logic and four slice instances
kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic, twice the estimate of 25,000 cells
cells = 50000

[limits]
# the top's share of the 2% static drop; each slice holds the other 0.5%
ir_drop_pct = 1.5

[routing]
# the top routes signals up to M7; M8 and M9 carry power
top_layer = "M7"

[timing]
# longest bound on the clock crossing and on the asynchronous resets
max_delay_ns = 0.740

# core clock, 1.35 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.020]

# management clock, 250 MHz, asynchronous to the core clock
[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# event streams
[[timing.port]]
name = ["ul_evt_*", "dl_evt_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# report stream
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# two events per cycle with sessions spread evenly, also at four slices
[[goal]]
figure = "bench_events_per_cycle"
min = 1.98

# strip outline of two slice columns: 358.89 x 178.00 um, the height fixed by
# the neighbouring pipelines, the width by the same rule as the eight-slice
# top (first column at 22.90 um, column pitch 172.37 um, slice 162.54 um,
# east margin 1.08 um)
[[goal]]
figure = "die_area_um2"
max = 63883.0
