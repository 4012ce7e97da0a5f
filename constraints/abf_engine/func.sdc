# Engine, function mode

create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Hold test mode and scan enable low so that the functional paths are timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
