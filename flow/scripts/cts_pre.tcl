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
