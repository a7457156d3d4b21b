# Final checks, bad input: breaks a routed dcu database in three ways

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# 500 tag and sharer flops of bank 3, which group 3 clocks, moved onto the
# undelayed clock, so group 0 runs over
set undelayed [[[$block findInst u_clock.u_test_mux] findITerm Y] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {$moved < 500 && [string match SDFH* [[$inst getMaster] getName]] &&
      [regexp {^g_bank\\?\[3\\?\]\.u_bank\.(g_tag_read|sharer_)} [$inst getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $undelayed
    incr moved
  }
}
puts "Moved $moved flops to group 0"

# Every delay cell of the second step swapped for the fastest holding buffer
set fast [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock\.g_step\\?\[2\\?\]\.g_cell\\?\[\d+\\?\]\.u_delay$} [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster $fast
    incr swapped
  }
}
puts "Swapped $swapped delay cells"

# The detailed routing removed
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db $::env(BAD_ODB)
