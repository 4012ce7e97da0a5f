# Top, function mode

# Clocks
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
create_clock -name clk_wc -period 10.0 [get_ports clk_wc]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -setup 0.3 [get_clocks clk_wc]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ring clk_wc}]

# Hold test mode and scan enable low so that the functional paths are timed.
# The flow's repairs leave both free (flow.sdc), so that hold repair also
# sees the shift paths and repair_design buffers test mode's net.
if {![info exists ::test_mode_free]} {
  set_case_analysis 0 [get_ports test_mode]
}
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# Snapshots
set core [at_mean_arrival clk_core]
set snapshot_inputs [get_ports {snap_data[*] snap_valid snap_first snap_ping_first snap_ping_last}]
set_input_delay {*}$core -max 3.9 $snapshot_inputs
set_input_delay {*}$core -min 0.0 $snapshot_inputs
set_output_delay {*}$core -max 3.9 [get_ports snap_ready]
set_output_delay {*}$core -min 0.0 [get_ports snap_ready]

# Soundings
set_output_delay {*}$core -max 3.5 [get_ports {snd_data[*] snd_valid snd_last}]
set_output_delay {*}$core -min 0.0 [get_ports {snd_data[*] snd_valid snd_last}]
set_input_delay {*}$core -max 3.5 [get_ports snd_ready]
set_input_delay {*}$core -min 0.0 [get_ports snd_ready]

# Pass-through bus
set bus [at_mean_arrival clk_wc]
set_input_delay {*}$bus -max 5.0 [get_ports {wc_in_data[*] wc_in_valid}]
set_input_delay {*}$bus -min 0.0 [get_ports {wc_in_data[*] wc_in_valid}]
set_output_delay {*}$bus -max 5.0 [get_ports {wc_out_data[*] wc_out_valid}]
set_output_delay {*}$bus -min 0.0 [get_ports {wc_out_data[*] wc_out_valid}]

# Ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_first ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_first ring_in_valid}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_first ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_first ring_out_valid}]

# Scan chains
# Each chain port gets half of its clock's period.
source [file join [file dirname [info script]] scan.sdc]
# scan_en holds every scan flop on its functional input here, so no value
# from scan_in is ever captured, and scan_out carries the last flop of each
# chain, which the tester reads only while shifting. Setup through the scan
# ports is dropped and hold kept, because shift.sdc times these paths at the
# scan clock. Both ends stay in one exception because the synthesized netlist
# ties scan_out low until the flow stitches the chains after placement, so an
# exception to scan_out alone would match no path there.
set_false_path -setup -through [get_ports {scan_in[*] scan_out[*]}]

source [file join [file dirname [info script]] crossings.sdc]
