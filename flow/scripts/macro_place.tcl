# Directory macro placement: two rows of six, pins facing their channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(DCU_CHANNEL_WIDTH)
set margin $::env(DCU_EDGE_MARGIN)

# Macros by bank and role
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_(tag0|tag1|sharer)\.u_macro$} $name -> bank role]} {
    utl::error FLW 901 "Directory macro $name has no bank and role in its name."
  }
  dict set macros $bank $role $inst
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
}
if {[dict size $macros] != 4} {
  utl::error FLW 902 "Found directory macros of [dict size $macros] banks, expected 4."
}

# Slots from west to east. The fakeram pins sit on the west edge in R0, so
# a macro west of its channel is mirrored (MY) to turn them east.
set slots {
  {first tag0 MY}
  {first tag1 R0}
  {first sharer MY}
  {second sharer R0}
  {second tag0 MY}
  {second tag1 R0}
}
set slot_left {}
set x [expr {$core_left + $margin}]
foreach slot $slots {
  lappend slot_left $x
  set x [expr {$x + $width}]
  if {[lindex $slot 2] eq "MY"} {
    set x [expr {$x + $channel}]
  }
}

# Banks 0 and 1 along the south core edge, 2 and 3 along the north one
set rows [list \
  [list 0 1 $core_bottom] \
  [list 2 3 [expr {$core_top - $height}]]]

foreach row $rows {
  lassign $row first second y
  foreach slot $slots left $slot_left {
    lassign $slot which role orient
    set bank [expr {$which eq "first" ? $first : $second}]
    set inst [dict get $macros $bank $role]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "Macro %-40s %s at %.3f %.3f" [$inst getName] $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
