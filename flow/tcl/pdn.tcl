# Power grid stage

source flow/tcl/setup.tcl
set start [clock seconds]
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# VSS lies halfway between VDD straps, and the first strap is placed so that
# a copy mirrored about the vertical axis puts every strap back on a strap of
# the same net.
set strap_pitch 75.6
set top_width 2.2
set stack_width 1.6
set pad_width 1.4
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_centre [expr {fmod($die_width, $strap_pitch) / 2.0}]

# Put the top's straps on the engines' own
# Over an engine the top's straps coincide with the engine's TopMetal1 power
# pins, which joins them.
if {$level eq "abf"} {
  set engine [$block findInst u_engine3]
  set engine_x [expr {[[$engine getBBox] xMin] / double($dbu)}]
  set engine_width [expr {[[$engine getMaster] getWidth] / double($dbu)}]
  set strap_centre [expr {fmod($engine_x + fmod($engine_width, $strap_pitch) / 2.0, $strap_pitch)}]
}
while {$strap_centre - $top_width / 2.0 < $core_left} {
  set strap_centre [expr {$strap_centre + $strap_pitch}]
}

# Free bands of Metal5
# A pad or strap of 1.4 um centred between two reserved tracks keeps 0.25 um
# to each, over the kit's 0.24 um for a wide shape. The core grid uses bands
# 0 and 1 of every four and the SRAM grids bands 2 and 3, so the two can be
# told apart when the core stripes are cut to pads.
set band [expr {$rules_m5_pitch * $rules_reserved_every}]
set band_pitch [expr {4 * $band}]
proc band_offset {origin phase} {
  global band band_pitch rules_m5_offset
  set centre [expr {$rules_m5_offset + $band / 2.0 + $phase * $band}]
  return [expr {$centre + ceil(($origin - $centre) / $band_pitch) * $band_pitch - $origin}]
}
proc band_phase {centre} {
  global band band_pitch rules_m5_offset
  return [expr {int(floor(($centre - $rules_m5_offset) / $band)) % 4}]
}

# Core grid
# TopMetal1 straps are the power pins. Under each one a Metal4 strap takes
# the stacks from every rail, and Metal5 pads in the free bands join the two,
# so no stack lands on a reserved track.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $stack_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $stack_width}] -offset [expr {$strap_centre - $core_left}]
add_pdn_stripe -grid core -layer Metal5 -width $pad_width -pitch $band_pitch \
  -spacing [expr {$band - $pad_width}] -offset [band_offset $core_bottom 0]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $top_width}] -offset [expr {$strap_centre - $core_left}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# Metal5 straps over each SRAM cross its Metal4 supply pins and reach the
# TopMetal1 straps above.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  define_pdn_grid -macro -name $name -instances [list "^[string map {. \\.} $name]\$"] -voltage_domains CORE
  add_pdn_stripe -grid $name -layer Metal5 -width $pad_width -pitch $band_pitch \
    -spacing [expr {$band - $pad_width}] -offset [band_offset $bottom 2] -starts_with GROUND
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

# Join the engines' power pins
# pdngen keeps the top's straps off the engines. Each engine pin that runs
# the engine's height gets a strap of the top's own over it, reaching 1 um
# into the channels so that it overlaps the top's straps there. Other
# TopMetal1 pieces that pdngen leaves over an engine join nothing and go.
if {$level eq "abf"} {
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "abf_engine"} {
      lappend engines $inst
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal} {
        foreach engine $engines {
          set box [$engine getBBox]
          if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $sbox
            break
          }
        }
      }
    }
    set joined 0
    foreach engine $engines {
      set box [$engine getBBox]
      set master [$engine getMaster]
      set mirrored [expr {[$engine getOrient] eq "MY"}]
      foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $top_metal || [$shape yMax] - [$shape yMin] < 0.9 * [$master getHeight]} {
            continue
          }
          if {$mirrored} {
            set x1 [expr {[$box xMax] - [$shape xMax]}]
            set x2 [expr {[$box xMax] - [$shape xMin]}]
          } else {
            set x1 [expr {[$box xMin] + [$shape xMin]}]
            set x2 [expr {[$box xMin] + [$shape xMax]}]
          }
          odb::dbSBox_create $swire $top_metal $x1 [expr {[$box yMin] - $dbu}] $x2 [expr {[$box yMax] + $dbu}] STRIPE
          incr joined
        }
      }
    }
    puts "pdn: $joined $net_name straps over the engines"
  }
}

# Cut the core Metal5 stripes down to pads
# Only the pieces that carry vias to Metal4 or TopMetal1 are kept, each from
# its first via to its last, which holds Metal5 density low and leaves the
# layer to signals. The SRAM grids' stripes stay whole.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {$metal5 in [list [$via getBottomLayer] [$via getTopLayer]]} {
        set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
        dict lappend vias [expr {int(floor(($centre - $rules_m5_offset) / $band))}] [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5} {
        continue
      }
      set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
      if {[band_phase $centre] > 1} {
        continue
      }
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
      set key [expr {int(floor(($centre - $rules_m5_offset) / $band))}]
      set spans {}
      foreach span [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
        if {[lindex $span 0] >= $x1 && [lindex $span 1] <= $x2} {
          lappend spans $span
        }
      }
      odb::dbSBox_destroy $sbox
      set left ""
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span via_left via_right
        if {$left ne "" && $via_left > $right + 2 * $dbu} {
          odb::dbSBox_create $swire $metal5 $left $y1 $right $y2 STRIPE
          incr pads
          set left ""
        }
        if {$left eq ""} {
          set left $via_left
          set right $via_right
        }
        set right [expr {max($right, $via_right)}]
      }
      if {$left ne ""} {
        odb::dbSBox_create $swire $metal5 $left $y1 $right $y2 STRIPE
        incr pads
      }
    }
  }
}
puts "pdn: $pads Metal5 pads"

# Check that every rail and SRAM pin reaches the straps
check_supplies
check_power_grid -net VDD -floorplanning -error_file $build/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build/pdn_vss.rpt

rules_reserve_tracks
write_db $build/pdn.odb
puts "pdn: done in [expr {[clock seconds] - $start}] s"
