# Hand-off views

set level $::env(LEVEL)
set step $::env(HANDOFF_STEP)
set build $::env(HANDOFF_BUILD)/$level
set out $::env(HANDOFF_OUT)/$level
set header $::env(HANDOFF_HEADER)
set start [clock seconds]
file mkdir $out

# Take the reserved Metal5 grid from the rules script
# Sourcing it would refresh the platform copy, which this step must not
# touch, so only its grid settings are read.
set handle [open flow/tcl/rules.tcl]
set rules_text [read $handle]
close $handle
foreach name {rules_m5_offset rules_m5_pitch rules_reserved_every rules_reserved_width} {
  if {![regexp -line "^set $name (\\S+)\$" $rules_text -> value]} {
    error "handoff: $name not found in flow/tcl/rules.tcl"
  }
  set $name $value
}

# Prepend the header to a written view
# comment is the format's comment leader, or a pair of leader and trailer.
proc add_header {file comment} {
  global header
  lassign $comment leader trailer
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $file.new w]
  puts $handle [string trimright "$leader $header $trailer"]
  puts -nonewline $handle $text
  close $handle
  file rename -force $file.new $file
}

# Read the libraries of one corner
proc read_corner_libraries {corner} {
  global level out
  set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  if {$level eq "abf_engine"} {
    set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
  } else {
    set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    # Take the routed engine's own view of this corner
    read_liberty [file dirname $out]/abf_engine/abf_engine_$corner.lib
  }
  foreach sram $srams {
    read_liberty $sram_dir/${sram}_[dict get $sram_corners $corner].lib
  }
}

# Stop on constraints that match nothing
proc read_checked_sdc {file} {
  set failed [catch {tee -variable log -quiet [list read_sdc $file]} message]
  puts -nonewline $log
  if {$failed} {
    error "handoff: $file: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $log]
  if {$unmatched} {
    error "handoff: $unmatched names in $file match nothing"
  }
}

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

switch $step {
  sdc {
    # Constraints of one mode, flattened
    # The mode's files source each other and the port budget helper, and
    # place each budget at a register near the mean clock arrival of this
    # layout, so the integrator gets the result as OpenSTA holds it.
    set mode $::env(MODE)
    read_corner_libraries slow
    read_spef $out/${level}_slow.spef
    set ::clock_tree_built 1
    read_checked_sdc constraints/$level/$mode.sdc
    set file $out/${level}_$mode.sdc
    write_sdc -no_timestamp $file
    add_header $file "#"
    puts "handoff: $level $mode constraints written to $file"
  }

  lib {
    # Timing view of one corner
    # write_timing_model counts an input's driving cell into every arc, which
    # would hide hold at the next level, so the drivers are taken out of the
    # flattened function constraints first.
    set corner $::env(CORNER)
    read_corner_libraries $corner
    read_spef $out/${level}_$corner.spef
    set handle [open $out/${level}_func.sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $handle] "\n"] {
      if {[string match "set_driving_cell *" $line]} {
        incr dropped
      } else {
        lappend kept $line
      }
    }
    close $handle
    if {!$dropped} {
      error "handoff: no set_driving_cell in ${level}_func.sdc; the flattened constraints have changed form"
    }
    set undriven $out/work/${level}_func_undriven.sdc
    file mkdir [file dirname $undriven]
    set handle [open $undriven w]
    puts $handle [join $kept "\n"]
    close $handle
    read_checked_sdc $undriven
    puts "handoff: $dropped set_driving_cell lines left out"

    # Report the clock arrival at every register and SRAM
    set report $out/${level}_clocks_$corner.rpt
    tee -file $report {report_clock_latency -include_internal_latency -digits 3}
    add_header $report "#"

    set file $out/${level}_$corner.lib
    write_timing_model -library_name ${level}_$corner -cell_name $level $file

    # Put the engines' own latency into each clock's tree path
    # write_timing_model stops the clock tree path at an engine's clock pin,
    # which gave the top a longest path shorter than its shortest. The
    # latency is measured again without derating, as the view's arcs are,
    # and written over the view's figures. On a level without engines the
    # two must agree.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    tee -quiet -variable log {report_clock_latency -include_internal_latency -digits 5}
    set clock_name ""
    set found {}
    foreach line [split $log "\n"] {
      if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
        continue
      }
      if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
      }
      if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
        dict set found $clock_name $edge [list $min $max]
      }
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set partitions 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "abf_engine"} {
        incr partitions
      }
    }
    dict for {clock_name edges} $found {
      set pin_start [string first "pin(\"$clock_name\")" $text]
      if {$pin_start < 0} {
        error "handoff: no pin $clock_name in [file tail $file]"
      }
      set pin_end [string first "    pin(" $text [expr {$pin_start + 1}]]
      if {$pin_end < 0} {
        set pin_end [string length $text]
      }
      set pin_text [string range $text $pin_start [expr {$pin_end - 1}]]
      foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
        set pattern [format {(timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(")([^"]*)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([^"]*)(")} $type]
        if {![regexp $pattern $pin_text -> before rise middle fall after]} {
          error "handoff: no $type on $clock_name in [file tail $file]"
        }
        set new_rise [lindex [dict get $edges rise] $index]
        set new_fall [lindex [dict get $edges fall] $index]
        puts [format "handoff: %s %s rise %.3f, fall %.3f ns in the view, %.3f and %.3f ns measured" \
          $clock_name $type $rise $fall $new_rise $new_fall]
        if {!$partitions && (abs($rise - $new_rise) > 0.002 || abs($fall - $new_fall) > 0.002)} {
          error "handoff: the view's $type on $clock_name differs from the measured latency"
        }
        regsub $pattern $pin_text "\\1$new_rise\\3$new_fall\\5" pin_text
      }
      set text [string replace $text $pin_start [expr {$pin_end - 1}] $pin_text]
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    add_header $file {/* */}
    puts "handoff: $level $corner timing view written to $file"
  }

  lef {
    # Abstract with every occupied layer blocked
    set file $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle

    # Collect the TopMetal1 straps of each supply
    # Every TopMetal1 shape of the block belongs to a strap, and the straps
    # laid over the engines at the top are not part of the supply terminals,
    # so all of them are written as the supply pins and none as obstruction.
    set top_metal [[ord::get_db_tech] findLayer TopMetal1]
    set straps {}
    foreach net_name {VDD VSS} {
      set rects {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal} {
            lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
              [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
              [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
          }
        }
      }
      if {![llength $rects]} {
        error "handoff: $net_name has no TopMetal1 strap"
      }
      dict set straps $net_name [lsort -real -index 1 [lsort -unique $rects]]
      puts "handoff: $net_name [llength [dict get $straps $net_name]] TopMetal1 straps"
    }

    # Cut the Metal5 obstruction at every reserved track
    # Each gap holds the chip's minimum-width wire on the track and the
    # kit's spacing on either side, which the block's own Metal5 keeps.
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    set keepout [expr {$rules_reserved_width / 2.0 + [$metal5 getSpacing] / double($dbu)}]
    set step_y [expr {$rules_m5_pitch * $rules_reserved_every}]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set bands {}
    set bottom 0.0
    for {set y $rules_m5_offset} {$y - $keepout < $height} {set y [expr {$y + $step_y}]} {
      if {$y - $keepout > $bottom} {
        lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width [expr {$y - $keepout}]]
      }
      set bottom [expr {$y + $keepout}]
    }
    if {$bottom < $height} {
      lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
    }
    puts [format "handoff: Metal5 obstruction in %d bands, %.2f um kept free on each side of a reserved track" [llength $bands] $keepout]

    # Rewrite the supply pins and the obstructions
    set kept [list "# $header"]
    set section ""
    set layer ""
    set supplies_written {}
    foreach line $lines {
      set trimmed [string trim $line]
      if {[regexp {^PIN (VDD|VSS)$} $trimmed -> net_name]} {
        set section $net_name
      } elseif {$trimmed eq "OBS"} {
        set section OBS
        set layer ""
      }
      if {$section in {VDD VSS}} {
        if {$trimmed eq "PORT"} {
          if {$section ni $supplies_written} {
            lappend kept $line "      LAYER TopMetal1 ;" {*}[dict get $straps $section] "    END"
            lappend supplies_written $section
          }
          set layer skip
          continue
        }
        if {$layer eq "skip"} {
          if {$trimmed eq "END"} {
            set layer ""
          }
          continue
        }
        if {$trimmed eq "END $section"} {
          set section ""
        }
      } elseif {$section eq "OBS"} {
        if {[regexp {^LAYER\s+(\S+)\s*;} $trimmed -> layer]} {
          if {$layer eq "TopMetal1"} {
            continue
          }
          lappend kept $line
          if {$layer eq "Metal5"} {
            lappend kept {*}$bands
          }
          continue
        }
        if {$trimmed eq "END"} {
          set section ""
        } elseif {$layer in {TopMetal1 Metal5}} {
          continue
        }
      }
      lappend kept $line
    }
    if {[lsort $supplies_written] ne {VDD VSS}} {
      error "handoff: supply pins written for {$supplies_written}, expected VDD and VSS"
    }
    set handle [open $file w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    puts "handoff: $level abstract written to $file"
  }

  default {
    error "handoff: unknown step $step"
  }
}
puts "handoff: $level $step done in [expr {[clock seconds] - $start}] s"
