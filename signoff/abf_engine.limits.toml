# vela-ABF sector engine partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size of one engine: twice the corrected estimate of 85,000 placed
# cells (the size check allows 1.5 times this setting for the synthesized
# netlist). The first estimate of 17,000 was corrected to the count of the
# first synthesis and placement with two lanes, the smallest lane count.
cells = 170000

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

# Static drop: 3% per rail over both levels, 2.0% of it inside an engine
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.261]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline: about 1.2:1 at 50% utilization. The die area that 47% to 53% gives
# to the routed engine's 1,571,000 um2 of cells and 314,000 um2 of SRAMs, with
# the core's edge rows and columns
[[goal]]
figure = "die_area_um2"
min = 3590000
max = 4050000
