# Boxes of the placed dcu for the layout picture: macros, flops by unit,
# scan cells and the rest of the logic (um)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(DCU_BOXES) w]

set core [$block getCoreArea]
puts $file [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / $scale}] [expr {[$core yMin] / $scale}] \
  [expr {[$core xMax] / $scale}] [expr {[$core yMax] / $scale}]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match fakeram* $master]} {
    set kind macro
  } elseif {[string match u_clock.* $name]} {
    set kind clock
  } elseif {[string match scan_* $name]} {
    set kind scan
  } elseif {[regexp {^(DFF|SDF)} $master] && [regexp {^(g_bank\[\d\]|u_\w+)\.} $name -> unit]} {
    set kind $unit
  } elseif {[string match TAPCELL* $master]} {
    continue
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
foreach port {core_clk scan_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  puts $file [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
close $file
