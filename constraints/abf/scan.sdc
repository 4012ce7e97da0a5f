# Scan chain ports

# Chains 0 to 19 shift in clk_core (16 through the engines), 20 in clk_ring
# and 21 in clk_wc. Each port gets half of its clock's period.
foreach {clock first last} {clk_core 0 19 clk_ring 20 20 clk_wc 21 21} {
  set reference [at_mean_arrival $clock]
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$reference -max $half [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}
