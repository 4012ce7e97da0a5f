# Top, scan shift

# Clocks
# Every clock input carries the 25 MHz scan clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name clk_wc -period 40.0 [get_ports clk_wc]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_ring clk_wc}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ring clk_wc}]

# Hold test mode and scan enable high so that only the shift paths are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Functional ports
# They carry nothing in shift, and get half of the period like the chains.
set core [at_mean_arrival clk_core]
set bus [at_mean_arrival clk_wc]
set ring [at_mean_arrival clk_ring]
set core_inputs [get_ports {snap_data[*] snap_valid snap_first snap_ping_first snap_ping_last snd_ready}]
set core_outputs [get_ports {snap_ready snd_data[*] snd_valid snd_last}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$bus -max 20.0 [get_ports {wc_in_data[*] wc_in_valid}]
set_input_delay {*}$bus -min 0.0 [get_ports {wc_in_data[*] wc_in_valid}]
set_output_delay {*}$bus -max 20.0 [get_ports {wc_out_data[*] wc_out_valid}]
set_output_delay {*}$bus -min 0.0 [get_ports {wc_out_data[*] wc_out_valid}]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_first ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_first ring_in_valid}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_first ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_first ring_out_valid}]

# Scan chains
source [file join [file dirname [info script]] scan.sdc]

source [file join [file dirname [info script]] crossings.sdc]
