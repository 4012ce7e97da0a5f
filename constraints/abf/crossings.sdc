# Crossings and resets

# Only the two ring FIFOs join clk_ring and clk_core. Their Gray pointers,
# the run and clean flags and the resets brought into the other domain end on
# the first stage of a synchronizer, and their storage words are read only
# under a synchronized pointer. Bound every such path to one core period, so
# that a pointer's bits arrive within one cycle of each other.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The synchronizers resample, so hold across the crossing bounds nothing.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The three resets are asserted asynchronously and released through the
# reset synchronizers, or straight from the pins in test mode. Bound them to
# the period of the fastest clock they reach in the mode, which in shift is
# the scan clock.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_max_delay [get_property [get_clocks clk_wc] period] -ignore_clock_latency -from [get_ports rst_wc_n]
# Removal is met by the synchronizers, not by the arrival time.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n rst_wc_n}]
