# Engine ports

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets
# Every engine port is registered inside the engine and at the top, so each
# side gets half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {[get_property [get_clocks clk_core] period] / 2.0}]

# Identity strap
set_input_delay {*}$outside -max $budget [get_ports {sector_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sector_id[*]}]

# Samples
set sample_inputs [get_ports {sample_data[*] sample_index[*] sample_valid sample_ping_first sample_ping_last}]
set_input_delay {*}$outside -max $budget $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max $budget [get_ports sample_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sample_ready]

# Detections
set_output_delay {*}$outside -max $budget [get_ports {det_data[*] det_valid det_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {det_data[*] det_valid det_last}]
set_input_delay {*}$outside -max $budget [get_ports det_ready]
set_input_delay {*}$outside -min 0.0 [get_ports det_ready]

# Ring hop
set_input_delay {*}$outside -max $budget [get_ports {cfg_in_data[*] cfg_in_first cfg_in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_in_data[*] cfg_in_first cfg_in_valid}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_out_data[*] cfg_out_first cfg_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_out_data[*] cfg_out_first cfg_out_valid}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_core_n is asserted asynchronously and released in step with clk_core,
# so its paths are bounded to one period instead of timed against an edge.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_core_n]
# Removal is met by the reset synchronizer, not by the arrival time.
set_false_path -hold -from [get_ports rst_core_n]
