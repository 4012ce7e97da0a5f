# Engine floorplan

# Outline
# The core is sized for 41% of standard cells and macros before repair.
# Repair, the clock tree and hold buffers added 22% to that area on the
# routed engine of the second pass (1,545,103 to 1,885,600 um2), so the final
# layout lands near the planned 50%, at 1.2:1. The height is a multiple of
# 2.1 um, so that the reserved Metal5 grid repeats from one engine to the
# next at the top.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core_needed [expr {$cell_area / 0.41}]
set die_height [expr {max(1024.8, 2.1 * ceil((sqrt($core_needed / 1.2) + 2 * $row_height) / 2.1))}]
set die_width [expr {max(1232.64, $site_width * ceil(1.2 * $die_height / $site_width))}]

# Snap the width to 23.04 um plus a multiple of two strap pitches (151.2 um,
# 315 sites). pdngen left VDD shapes at the east edge unconnected at widths of
# 2001.12 and 2018.88 um, and connected every shape at 1988.64 um, which has
# this remainder; the cause inside pdngen was not found.
set die_width [expr {23.04 + 151.2 * round(($die_width - 23.04) / 151.2)}]
set core_left [expr {10 * $site_width}]
set core_bottom $row_height
set rows [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$core_bottom + $rows * $row_height}]
puts [format "floorplan: %.0f um2 of cells and macros, outline %.2f x %.2f um" $cell_area $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $rules_platform/make_tracks.tcl

# Snap a coordinate down to the site or row grid
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Find each SRAM by its master
proc find_sram {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}
set steering [find_sram RM_IHPSG13_1P_512x64_c2_bm_bist]
set covariance [find_sram RM_IHPSG13_1P_256x48_c2_bm_bist]
set tracking [find_sram RM_IHPSG13_1P_256x64_c2_bm_bist]

# Stack the SRAMs at the east end
# Every pin edge faces a logic band: the lanes between steering and
# covariance, the CORDIC and tracker between covariance and tracking. The
# height left over is shared 3:2 between the two bands, which gives the
# planned 300 um and 200 um on the planned outline.
set edge_channel 40.0
set sram_east [expr {$die_width - $edge_channel - $site_width}]
set sram_height 0.0
foreach inst [list $steering $covariance $tracking] {
  set sram_height [expr {$sram_height + [[$inst getMaster] getHeight] / double($dbu)}]
}
set free_height [expr {$die_height - 2 * $edge_channel - $sram_height}]
set lane_band [expr {0.6 * $free_height}]
set tracker_band [expr {0.4 * $free_height}]

set tracking_width [expr {[[$tracking getMaster] getWidth] / double($dbu)}]
set tracking_height [expr {[[$tracking getMaster] getHeight] / double($dbu)}]
set tracking_x [snap [expr {$sram_east - $tracking_width}] $core_left $site_width]
set tracking_y [expr {$core_bottom + ceil(($edge_channel - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [$tracking getName] -location [list $tracking_x $tracking_y] -orientation MX

set covariance_width [expr {[[$covariance getMaster] getWidth] / double($dbu)}]
set covariance_height [expr {[[$covariance getMaster] getHeight] / double($dbu)}]
set covariance_x [snap [expr {$sram_east - $covariance_width}] $core_left $site_width]
set covariance_y [expr {$core_bottom + ceil(($tracking_y + $tracking_height + $tracker_band - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [$covariance getName] -location [list $covariance_x $covariance_y] -orientation MX

# Keep cells off a strip under the covariance SRAM
# A cell against the SRAM's south edge is 119 um from the data pins on its
# north edge to the placer, but about 500 um away by route, since no signal
# crosses the SRAM and the 40 um channel at the east edge is the only way
# round. The update's multiplier spread across the SRAM in this way, and
# missed setup by 4.25 ns at global route. The strip makes the south side
# look as far as it is, so the multiplier stays with the pins.
set covariance_keep_out 150.0
odb::dbBlockage_create $block \
  [expr {round($covariance_x * $dbu)}] [expr {round(($covariance_y - $covariance_keep_out) * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($covariance_y * $dbu)}]

set steering_width [expr {[[$steering getMaster] getWidth] / double($dbu)}]
set steering_height [expr {[[$steering getMaster] getHeight] / double($dbu)}]
set steering_x [snap [expr {$sram_east - $steering_width}] $core_left $site_width]
set steering_y [snap [expr {$die_height - $edge_channel - $steering_height}] $core_bottom $row_height]
place_macro -macro_name [$steering getName] -location [list $steering_x $steering_y] -orientation R0

foreach inst [list $steering $covariance $tracking] {
  $inst setPlacementStatus LOCKED
}
# Register the steering reads beside the data pins
# Left to the placer, the read registers stood up to 292 um from the pins,
# and the outputs drove 86.6 fF against the macro's 64 fF. Each register is
# fixed in the free slot nearest its pin. The rows are cut at the macros
# first, so that no slot lies under one.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
source flow/tcl/slots.tcl
slots_start
set read_registers {}
foreach inst [$block getInsts] {
  if {[string match u_steer.read_data* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set read_registers $name $inst
  }
}
set data_width [llength [lsearch -all -inline [lmap mterm [[$steering getMaster] getMTerms] {$mterm getName}] {A_DOUT*}]]
for {set bit 0} {$bit < $data_width} {incr bit} {
  set name "u_steer.read_data\[$bit\]"
  if {![dict exists $read_registers $name]} {
    error "floorplan: no steering read register $name"
  }
  set pin_box [[$steering findITerm "A_DOUT\[$bit\]"] getBBox]
  slots_fix [dict get $read_registers $name] \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMin] / double($dbu)}]
}
puts "floorplan: $data_width steering read registers fixed beside their pins"

# Buffer the covariance reads beside the data pins
# Left to the placer, a read register stood 336 um from its pin, which then
# carried 79.8 fF against 64. Fixed beside the pins, the registers pulled the
# update's multiplier apart around the SRAM (setup -3.85 ns on the routed
# engine against -1.32). A buffer fixed beside each pin, and kept by the
# repairs, holds the load down and leaves the registers to the placer.
set data_width [llength [lsearch -all -inline [lmap mterm [[$covariance getMaster] getMTerms] {$mterm getName}] {A_DOUT*}]]
for {set bit 0} {$bit < $data_width} {incr bit} {
  set iterm [$covariance findITerm "A_DOUT\[$bit\]"]
  set read_net [$iterm getNet]
  if {$read_net eq "NULL"} {
    error "floorplan: covariance output A_DOUT\[$bit\] is open"
  }
  set pin_net [odb::dbNet_create $block covariance_read_pin$bit]
  $iterm disconnect
  $iterm connect $pin_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] covariance_read_buffer$bit]
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm X] connect $read_net
  # Join the supplies now, because the grid's global connection passes over
  # a cell that the repairs must keep.
  foreach {pin supply type} {VDD VDD POWER VSS VSS GROUND} {
    set supply_net [$block findNet $supply]
    if {$supply_net eq "NULL"} {
      set supply_net [odb::dbNet_create $block $supply]
      $supply_net setSpecial
      $supply_net setSigType $type
    }
    [$buffer findITerm $pin] connect $supply_net
  }
  $buffer setDoNotTouch 1
  set pin_box [$iterm getBBox]
  slots_fix $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMin] / double($dbu)}]
}
puts "floorplan: $data_width covariance read buffers fixed beside their pins"

set lanes [expr {$steering_y - $covariance_y - $covariance_height}]
set tracker [expr {$covariance_y - $tracking_y - $tracking_height}]
puts [format "floorplan: lane band %.1f um, tracker band %.1f um" $lanes $tracker]

# Clock pin at the middle of the west edge
# It sits on Metal5 on the middle track of a free band, where a trunk of
# double width keeps its spacing to the reserved tracks.
set band [expr {$rules_m5_pitch * $rules_reserved_every}]
set clock_y [expr {$rules_m5_offset + floor($die_height / 2.0 / $band) * $band + 2 * $rules_m5_pitch}]
place_pin -pin_name clk_core -layer Metal5 -location [list 0.4 $clock_y] -pin_size {0.8 0.4}

# Signal pins on the west edge, by interface from south to north
# Detections leave next to the tracker, the ring enters next to the ring
# node in the north of the west strip.
set unit [expr {$die_height / 1024.8}]
set_io_pin_constraint -region left:[expr {40 * $unit}]-[expr {300 * $unit}] -pin_names [get_ports {det_data[*] det_valid det_last det_ready}]
set_io_pin_constraint -region left:[expr {320 * $unit}]-[expr {480 * $unit}] -pin_names [get_ports {sample_data[*] sample_index[*] sample_valid sample_ping_first sample_ping_last sample_ready sector_id[*]}]
set_io_pin_constraint -region left:[expr {540 * $unit}]-[expr {620 * $unit}] -pin_names [get_ports {rst_core_n test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:[expr {700 * $unit}]-[expr {960 * $unit}] -pin_names [get_ports {cfg_in_data[*] cfg_in_first cfg_in_valid cfg_out_data[*] cfg_out_first cfg_out_valid}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
