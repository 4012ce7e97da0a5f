# Strip black-box parameters

# Yosys leaves the engine's parameters on its black-box instances, and
# OpenROAD's reader rejects them, so they go from the synthesized netlist.
set path [lindex $argv 0]
set handle [open $path]
set netlist [read $handle]
close $handle
set count [regsub -all {(\n\s*abf_engine) #\((?:[^()]|\([^()]*\))*\)} $netlist {\1} netlist]
set handle [open $path w]
puts -nonewline $handle $netlist
close $handle
puts "strip_parameters: $count abf_engine instances in $path"
if {$count != 4} {
  puts "strip_parameters: expected 4 engine instances"
  exit 1
}
