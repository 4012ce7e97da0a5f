# Top, flow repair

# Leave scan enable free
# The flow repairs against the function mode with scan enable free, so that
# repair_design buffers it and hold repair sees the shift paths.
set ::scan_enable_free 1
set ::test_mode_free 1
source [file join [file dirname [info script]] func.sdc]

# Time scan enable for hold only
# Both sign-off modes hold scan enable constant, so none of its paths is timed
# there. Here its tree must still be buffered and its hold met, but its setup
# across the 7 mm die is the tester's concern, at the scan clock with settling
# time between shift and capture, so setup is not timed.
set_input_delay {*}$core -max 0.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Time test mode for hold only
# Test mode is static in every mode. Held by case analysis here, its net to
# every clock gate's test enable went unbuffered (14 ns of slew at the slow
# corner), so it is left free like scan enable, and only hold is timed.
set_input_delay {*}$core -max 0.0 [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]
