# Clock control cells by the clock entry

# The test clock mux, the stagger select, the delay lines and the group muxes
# sit as one locked block inside the east edge, between the scan_clk and
# core_clk pins. Left to the placer, the muxes went to the middle of their
# groups and the last delay cell of group 3 drove a 25 fF wire (run 8), so
# the routed steps came out 10 to 30% long. Each group mux then drives its
# tree root from the entry, and the four trees start at one point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_cell {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "Clock cell $name not found."
  }
  return $inst
}

# Placement order, west to east along each row, rows alternating
set order {}
foreach name {u_clock.u_test_mode_inv u_clock.u_shift_and u_clock.u_shift_inv u_clock.u_test_mux} {
  lappend order [clock_cell $block $name]
}
for {set group 1} {$group < 4} {incr group} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_clock\\.g_step\\\\?\\\[$group\\\\?\\\]\\.g_cell\\\\?\\\[(\\d+)\\\\?\\\]\\.u_delay\$" [$inst getName] -> index]} {
      lappend cells [list $index $inst]
    }
  }
  if {[llength $cells] < 2} {
    utl::error FLW 951 "Delay step $group has [llength $cells] cells."
  }
  foreach cell [lsort -integer -index 0 $cells] {
    lappend order [lindex $cell 1]
  }
  lappend order [clock_cell $block "u_clock.g_group\\\[$group\\\].u_group_mux"]
}

# Rows between the two clock pins
set scan_pin [[[$block findBTerm scan_clk] getBPins] getBBox]
set core_pin [[[$block findBTerm core_clk] getBPins] getBBox]
set entry_y [expr {([$scan_pin yMin] + [$core_pin yMax]) / 2}]
set core [$block getCoreArea]
set east [expr {[$core xMax] - int(2.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $entry_y - int(1.0 * $dbu) && [$box yMin] < $entry_y + int(1.0 * $dbu)} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
if {[llength $rows] < 4} {
  utl::error FLW 952 "Found [llength $rows] rows at the clock entry."
}

# Fixed cells (taps) already in a row, as x intervals
proc fixed_spans {block row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      lappend spans [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return $spans
}

# Fill rows, 10 um wide at the east end, skipping taps. Odd rows run east to
# west, so the line folds back on itself.
proc on_site {x row} {
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  return [expr {$x - ($x - $origin) % $site}]
}

set west [expr {$east - int(10.0 * $dbu)}]
set row_index 0
set placed 0
set pending $order
while {[llength $pending]} {
  if {$row_index >= [llength $rows]} {
    utl::error FLW 953 "The clock cells do not fit in [llength $rows] rows at the clock entry."
  }
  set row [lindex $rows $row_index]
  set site [[$row getSite] getWidth]
  set spans [fixed_spans $block $row]
  set eastward [expr {$row_index % 2 == 0}]
  set x [expr {$eastward ? [on_site $west $row] : [on_site $east $row]}]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set width [[$inst getMaster] getWidth]
    set low [expr {$eastward ? $x : $x - $width}]
    foreach span $spans {
      lassign $span span_low span_high
      if {$low < $span_high && $low + $width > $span_low} {
        set low [expr {$eastward ? [on_site [expr {$span_high + $site - 1}] $row] : [on_site [expr {$span_low - $width}] $row]}]
      }
    }
    if {$low < $west || $low + $width > $east} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $low [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    incr placed
    set x [expr {$eastward ? $low + $width : $low}]
    set pending [lrange $pending 1 end]
  }
  incr row_index
}
puts "Locked $placed clock control cells in $row_index rows at the clock entry."
