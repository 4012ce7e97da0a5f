# The clock trunk
# The trunk runs from each clock port through single-load buffers to the
# first net that branches, and at the top from each clock port to each
# engine's clock pin. The clock tree stage keeps the trunk's buffers off the
# power straps, flow/trunk_route.py draws it on Metal4 and Metal5, and the
# rules report checks its layers. Returns a dict of net name to net.
proc trunk_nets {block level} {
  set trunk {}
  foreach port_name {clk_core clk_ring clk_wc} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      dict set trunk [$net getName] $net
      set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
      set net "NULL"
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
          set net [[$inst findITerm X] getNet]
        }
      }
    }
  }
  if {$level eq "abf"} {
    foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "trunk: $name is missing"
      }
      set net [[$inst findITerm clk_core] getNet]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        dict set trunk [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          error "trunk: net [$net getName] on the way to $name/clk_core has no driver"
        }
        set driver_inst [$driver getInst]
        set inputs [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
          error "trunk: [$driver_inst getName] ([[$driver_inst getMaster] getName]) on the way to $name/clk_core is not a buffer"
        }
        set net [[lindex $inputs 0] getNet]
      }
      if {$net eq "NULL"} {
        error "trunk: $name/clk_core does not reach a clock port"
      }
      dict set trunk [$net getName] $net
    }
  }
  if {[dict size $trunk] == 0} {
    error "trunk: no clock port found"
  }
  return $trunk
}
