# Floorplan check, bad input: breaks a placed dcu database in four ways

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# One tag macro turned so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[string match {g_bank*0*.u_bank.u_tag0.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}

# A snoop pin moved from the south edge to the north edge
set pin [lindex [[$block findBTerm {snp0_valid}] getBPins] 0]
set die [$block getDieArea]
set box [$pin getBBox]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [[$block getTech] findLayer M5] [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]

write_db $::env(BAD_ODB)
