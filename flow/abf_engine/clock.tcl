# Engine clock tree

# Estimate clock wires with Metal4's resistance and capacitance
# The global router keeps clock nets on Metal4 and Metal5, while the
# platform estimates a clock wire at 2.49 ohm/um, four times Metal4's 0.63,
# as the top's clock tree records.
set_wire_rc -clock -layer Metal4

# Sort the clock pin's loads
# The clock gates and SRAMs take the clock from the trunk directly, and the
# ungated registers from taps at the centres of their groups.
set core_net [$block findNet clk_core]
set gate_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    lappend gate_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "cts: [llength $gate_pins] clock gates, [llength $sram_pins] SRAMs, [llength $register_pins] ungated registers"

# Group the ungated registers
# Groups of about 350 pins give the tree builder a few levels below each tap,
# as deep as below the larger clock gates.
set groups [group_sinks $register_pins 350 700.0]
set endpoints [add_taps clock_tap $groups]
foreach iterm [concat $gate_pins $sram_pins] {
  lappend endpoints [concat [pin_location $iterm] [list $iterm]]
}
set endpoints [lmap endpoint $endpoints {concat $endpoint 0.0}]
puts "cts: [llength $groups] register taps, [llength $endpoints] trunk endpoints"

# Buffer the port
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set root_x [expr {max($port_x, [$core xMin] / double($dbu) + 10.0)}]
set root_net [odb::dbNet_create $block clock_root]
add_clock_buffer clock_root_buffer sg13g2_buf_16 $core_net $root_net $root_x $port_y

# Branch to every endpoint through the same number of stages
set depth [branch_depth [llength $endpoints] 4]
clock_branch clock_branch $root_net $endpoints $depth [list $root_x $port_y]
puts "cts: trunk of [llength $trunk_nets] nets, $depth splits"

# Build the leaves below the taps and the clock gates
set gated_nets [lmap iterm $gate_pins {[[[$iterm getInst] findITerm GCLK] getNet] getName}]
clock_tree_synthesis {*}$cts_options -clk_nets [join [concat $tap_nets $gated_nets] " "]
split_wide_clock_nets

# Balance the endpoints
# Late endpoints are moved up to three levels up their branch first, so that
# the deep gated branches set no longer insertion than the rest need.
set_propagated_clock [all_clocks]
index_clock_pins
balance_endpoints clock_balance $endpoints "" 3
