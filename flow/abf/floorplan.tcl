# Top floorplan

# Outline
# Two engines stand in each column with 39.9 um channels, all at multiples
# of 2.1 um in y. The spine is as wide as a 2:1 outline allows, and never
# narrower than the planned 1791.36 um. Its width is rounded so that the
# engines' TopMetal1 straps fall on the top's own strap lattice (pitch
# 75.6 um), mirrored or not.
set dbu [[ord::get_db_block] getDefUnits]
set engine_master [[[ord::get_db_block] findInst u_engine0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set edge_channel 39.84
set middle_channel 39.9
set strap_pitch 75.6
set die_height [expr {2 * $engine_height + 3 * $middle_channel}]
set spine_width [expr {max(1791.36, 2 * $die_height - 2 * $edge_channel - 2 * $engine_width)}]
set spine_width [expr {$strap_pitch * ceil(($spine_width + $engine_width) / $strap_pitch) - $engine_width}]
set die_width [expr {2 * $edge_channel + 2 * $engine_width + $spine_width}]
set site_width 0.48
set row_height 3.78
set core_left [expr {10 * $site_width}]
set core_bottom $row_height
set rows [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$core_bottom + $rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $rules_platform/make_tracks.tcl

# Engines two by two around the spine
# The west pair is mirrored about the vertical axis, so every engine's pins
# face the spine.
set south_y $middle_channel
set north_y [expr {$middle_channel + $engine_height + $middle_channel}]
set west_x $edge_channel
set east_x [expr {$edge_channel + $engine_width + $spine_width}]
place_macro -macro_name u_engine0 -location [list $west_x $north_y] -orientation MY -exact
place_macro -macro_name u_engine1 -location [list $west_x $south_y] -orientation MY -exact
place_macro -macro_name u_engine2 -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name u_engine3 -location [list $east_x $south_y] -orientation R0 -exact

# Spine
set spine_left [expr {$west_x + $engine_width}]
set spine_right $east_x
set lane_width 160.0
set lane_left [expr {($spine_left + $spine_right - $lane_width) / 2.0}]
set lane_right [expr {$lane_left + $lane_width}]
set middle_y [expr {$south_y + $engine_height + $middle_channel / 2.0}]

# Find SRAMs by master
proc find_srams {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Snapshot store: its two SRAMs stacked around their logic, west of the lane
# at the height of the middle channels, pins facing the logic between them
set store [find_srams RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $store] != 2} {
  error "floorplan: expected two snapshot SRAMs, found [llength $store]"
}
set store_width [expr {[[[lindex $store 0] getMaster] getWidth] / double($dbu)}]
set store_height [expr {[[[lindex $store 0] getMaster] getHeight] / double($dbu)}]
set store_x [snap [expr {($spine_left + $lane_left - $store_width) / 2.0}] $core_left $site_width]
set store_band 150.0
set lower_y [snap [expr {$middle_y - $store_band / 2.0 - $store_height}] $core_bottom $row_height]
set upper_y [snap [expr {$middle_y + $store_band / 2.0}] $core_bottom $row_height]
place_macro -macro_name [[lindex $store 0] getName] -location [list $store_x $lower_y] -orientation MX
place_macro -macro_name [[lindex $store 1] getName] -location [list $store_x $upper_y] -orientation R0

# Soundings SRAM at the south end of the merge side, pins facing north
set soundings [find_srams RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $soundings] != 1} {
  error "floorplan: expected one soundings SRAM, found [llength $soundings]"
}
set soundings_width [expr {[[$soundings getMaster] getWidth] / double($dbu)}]
set soundings_x [snap [expr {($lane_right + $spine_right - $soundings_width) / 2.0}] $core_left $site_width]
set soundings_y [snap [expr {$south_y + 40.0}] $core_bottom $row_height]
place_macro -macro_name [$soundings getName] -location [list $soundings_x $soundings_y] -orientation MX

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Keep the bus lane free of other logic
# A soft blockage lets only the bus flops and their buffers in while the
# placer spreads the rest.
set lane [odb::dbBlockage_create [ord::get_db_block] \
  [expr {round($lane_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($lane_right * $dbu)}] [expr {round($core_top * $dbu)}]]
$lane setSoft

# Hold the snapshot port at the west edge
# Left to the placer, the word registers drift toward the store and the
# 128 beat bits cross the west middle channel, which overflows. The port's
# registers are fixed in every second row of the die-edge channel, each word bit
# between the four beat bits that feed it and each copy of the word select
# among its eight bits, so that only the four-word
# stream (about 40 nets) crosses. A fence would serve as well, but the
# global placer counts the bus lane's blockage into every region and
# diverges. Each slot is as wide as the scan flop that replaces the
# register, and the rest of the row takes the select logic.
set snap_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_snap_port.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set snap_registers $name $inst
  }
}
set snap_control {}
dict for {name inst} $snap_registers {
  if {![regexp {\.(beat_data|word_data|word_select)\[} $name]} {
    lappend snap_control $inst
  }
}
set snap_order {}
for {set bit 0} {$bit < 32} {incr bit} {
  foreach name [list "beat_data\[$bit\]" "beat_data\[[expr {32 + $bit}]\]" "word_data\[$bit\]" \
      "beat_data\[[expr {64 + $bit}]\]" "beat_data\[[expr {96 + $bit}]\]"] {
    set name u_snap_port.$name
    if {![dict exists $snap_registers $name]} {
      error "floorplan: no snapshot port register $name"
    }
    lappend snap_order [dict get $snap_registers $name]
  }
  if {$bit % 8 == 3} {
    for {set word 0} {$word < 4} {incr word} {
      set name "u_snap_port.word_select\[[expr {4 * ($bit / 8) + $word}]\]"
      lappend snap_order [dict get $snap_registers $name]
    }
  }
  if {$bit == 15} {
    lappend snap_order {*}$snap_control
  }
}
# Every second row takes a register. With one register in every row, the
# port's buffers, hold buffers and select logic found no room in the channel
# beside them, and the top's global route overflowed 5,511 times there (run
# top-groute-8).
set snap_pitch 2
set snap_rows [expr {$snap_pitch * [llength $snap_order]}]
set snap_bottom [snap [expr {$middle_y - $snap_rows * $row_height / 2.0}] $core_bottom $row_height]
set snap_top [expr {$snap_bottom + $snap_rows * $row_height}]
# Cut the rows at the macros first, because cut_rows leaves any row that
# holds a placed cell whole, under the engines too
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
set row_orients {}
foreach core_row [[ord::get_db_block] getRows] {
  dict set row_orients [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}
set row 0
foreach inst $snap_order {
  set y [expr {round(($snap_bottom + $snap_pitch * $row * $row_height) * $dbu)}]
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation [expr {round($core_left * $dbu)}] $y
  $inst setPlacementStatus FIRM
  incr row
}

# Put each snapshot bit's pin beside its register
# The pin placer would gather the pins at the middle, where the select
# logic is still unplaced, and the bits would run along the channel.
for {set bit 0} {$bit < 128} {incr bit} {
  set register [dict get $snap_registers "u_snap_port.beat_data\[$bit\]"]
  set pin_y [snap [expr {[lindex [$register getLocation] 1] / double($dbu) + $row_height / 2.0}] 0.0 0.42]
  place_pin -pin_name "snap_data\[$bit\]" -layer Metal3 -location [list 0.4 $pin_y] -pin_size {0.8 0.4}
}
puts "floorplan: [llength $snap_order] snapshot port registers fixed from y $snap_bottom to $snap_top"

# Keep the middle channels for routing
# Soft blockages keep the global placer out while repeaters and the port
# buffers may still go in.
foreach {channel_left channel_right} [list $core_left $spine_left $spine_right $core_right] {
  set channel [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($channel_left * $dbu)}] [expr {round(($south_y + $engine_height) * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [expr {round($north_y * $dbu)}]]
  $channel setSoft
}

# Spread the bus pins evenly at both ends of the lane
# Left to the pin placer, the 257 pins of each end gathered in 100 um, and
# their registers and port buffers packed below them overflowed the global
# route 283 times at the north end (run top-groute-12).
proc spread_pins {names y left right} {
  set pitch [expr {floor(($right - $left) / [llength $names] / 0.48) * 0.48}]
  set x [snap $left 0.0 0.48]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.4 0.8}
    set x [expr {$x + $pitch}]
  }
}
set bus_width [llength [get_ports {wc_in_data[*]}]]
set in_names {}
set out_names {}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  lappend in_names "wc_in_data\[$bit\]"
  lappend out_names "wc_out_data\[$bit\]"
}
spread_pins [concat $in_names wc_in_valid] 0.4 [expr {$lane_left - 120.0}] [expr {$lane_right + 120.0}]
spread_pins [concat $out_names wc_out_valid] [expr {$die_height - 0.4}] $lane_left [expr {$lane_right + 240.0}]

# Ports
# Snapshots beside their registers, soundings in the mouth of the east
# middle channel, everything else at the north end. With the sounding pins
# 200 um tall, the port's cells stood in the die-edge channel beside the
# engines, whose vertical tracks then overflowed.
set mouth_low [expr {$south_y + $engine_height + 2.0}]
set mouth_high [expr {$north_y - 2.0}]
set_io_pin_constraint -region left:$snap_bottom-$snap_top -pin_names [get_ports {snap_valid snap_first snap_ping_first snap_ping_last snap_ready}]
set_io_pin_constraint -region right:$mouth_low-$mouth_high -pin_names [get_ports {snd_data[*] snd_valid snd_last snd_ready}]
set north_low [expr {$spine_left + 20.0}]
set north_high [expr {$lane_left - 20.0}]
set_io_pin_constraint -region top:$north_low-$north_high -pin_names [get_ports {ring_in_data[*] ring_in_first ring_in_valid ring_out_data[*] ring_out_first ring_out_valid rst_core_n rst_ring_n rst_wc_n test_mode scan_en scan_in[*] scan_out[*]}]

# Clock pins on Metal4 at the north end of the spine, for the trunk
set clock_x [expr {$spine_left + 40.0}]
foreach clock {clk_core clk_ring clk_wc} {
  place_pin -pin_name $clock -layer Metal4 -location [list [snap $clock_x 0.0 0.48] [expr {$die_height - 0.4}]] -pin_size {0.4 0.8}
  set clock_x [expr {$clock_x + 20.0}]
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# Hold the port registers at their pins
# Left to the placer, the sounding and bus output registers drifted toward
# their logic and drove up to 721 fF across the die. Each register that
# drives an output port, whatever else it drives, or that an input port
# drives alone, is fixed in the free slot nearest its pin.
source flow/tcl/slots.tcl
slots_start

set port_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(snd_|wc_in_|wc_out_|ring_in_|ring_out_)} [$bterm getName]]} {
    continue
  }
  set register [port_register $bterm]
  if {$register eq {} || [$register getPlacementStatus] eq "FIRM"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  # Hold the soundings' registers in the spine at the channel's west end,
  # beside their logic, and let the port buffers at the pins drive the
  # channel's length. At the pins, the registers and their enables filled
  # the channel's mouth, and the global route overflowed 496 times in the
  # die-edge channel beside the engines (run top-groute-11) or 634 times in
  # the mouth (run top-groute-14).
  if {[string match snd_* [$bterm getName]]} {
    set pin_x [expr {$spine_right - 100.0}]
  }
  slots_fix $register $pin_x $pin_y
  incr port_count
}
puts "floorplan: $port_count port registers fixed beside their pins"
