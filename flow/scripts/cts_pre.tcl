# Clock wire estimate and the SRAM clock pins before the tree

# The platform estimates clock wires at 51 mohm/um, while the tree is routed
# on M5 and above at 19.
set_wire_rc -clock -layer M5

# No tree on scan_clk
# scan_clk reaches the registers only through the test clock mux, and those
# trees are built from core_clk. Its own net and the taps between the steps
# feed the dont_touch delay lines, which the tree builder would try to
# buffer (ODB-0370). The post-tree hook reads the constraints again, which
# brings the clock back.
delete_clock [get_clocks scan_clk]

# SRAM clock pins off the group nets
# Left on, the tree builder gives the macros a tree of their own, clocked well
# ahead of the bank registers. We hang them on a tap of the register tree
# once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if {[dict size $::sram_clock_nets] != 12} {
  utl::error FLW 920 "Found [dict size $::sram_clock_nets] SRAM clock pins, expected 12."
}
puts "Took [dict size $::sram_clock_nets] SRAM clock pins off the group nets."

# Lockup latches off the undelayed net
# They take scan_in from the east edge and sit at the chain heads of groups
# 1 to 3. On a long leaf of the group 0 tree they came 108 ps after the
# core_clk mean (run 8), so they get taps of their own below, like the
# retiming flops.
set ::lockup_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  dict set ::lockup_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if {[dict size $::lockup_clock_nets] != 12} {
  utl::error FLW 925 "Found [dict size $::lockup_clock_nets] lockup latches, expected 12."
}
puts "Took [dict size $::lockup_clock_nets] lockup latch clock pins off the undelayed net."

# Retiming flops off the undelayed net
# They sit at the chain tails all over the core, so the tree builder gave
# them long leaves of the group 0 tree (111 ps slew, 67 ps behind the group 3
# flop that drives one of them in run 8), and hold repair could not close
# them. They get taps of their own below, like the SRAMs.
set ::retime_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_retime_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  dict set ::retime_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if {[dict size $::retime_clock_nets] != 12} {
  utl::error FLW 921 "Found [dict size $::retime_clock_nets] scan retiming flops, expected 12."
}
puts "Took [dict size $::retime_clock_nets] retiming flop clock pins off the undelayed net."

# Group 0 root
# The test clock mux output feeds the three group muxes and group 0. A root
# buffer beside the mux takes group 0's sinks, so the group muxes hang on a
# short net at the clock entry rather than on leaves of the group 0 tree
# (run 9: groups 1 to 3 sat below 7 to 10 levels of it), and the four group
# trees start from one point.
set block [ord::get_db_block]
set test_mux [$block findInst u_clock.u_test_mux]
set base_net [[$test_mux findITerm Y] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] u_clock_group0_root]
set group0_net [odb::dbNet_create $block group0_clk]
$group0_net setSigType CLOCK
set moved 0
foreach iterm [$base_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match {u_clock.g_group*u_group_mux} [[$iterm getInst] getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $group0_net
  incr moved
}
[$root_buffer findITerm A] connect $base_net
[$root_buffer findITerm Y] connect $group0_net
lassign [$test_mux getLocation] x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED
puts "Moved $moved group 0 clock pins behind u_clock_group0_root."
