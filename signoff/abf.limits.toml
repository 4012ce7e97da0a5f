# vela-ABF top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic, engines excluded: twice the corrected
# estimate of 37,000 placed cells (the size check allows 1.5 times this
# setting). The first estimate of 11,000 was corrected to the count of the
# first synthesis and placement.
cells = 74000

# Timing corners: slow for setup, fast for hold, typical for power
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Static drop: 3% per rail over both levels, 1.0% of it at the top
[limits]
ir_drop_pct = 1.0

# Signals on Metal1 to Metal5, the grid up to TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_wc"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz on every clock input
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface; an interface's figure binds both of its directions
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "snd_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wc_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: the longest snapshot interval with inputs offered back to back
[[goal]]
figure = "bench_snapshot_cycles"
max = 2400

# 2,400 cycles with two lanes and 1,700 with three
[[goal]]
figure = "snapshot_budget"
value = "bench_snapshot_cycles + 700 * bench_lanes"
max = 3800

# Outline: about 2:1, the four engines two by two at 47% to 53% utilization
# each, 40 um channels and the spine between them
[[goal]]
figure = "die_area_um2"
min = 25000000
max = 29500000
