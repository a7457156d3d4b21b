# Clock taps for the SRAMs and the scan retiming flops, then setup and hold repair

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# The search leaves the worst path of a macro's clock pin empty, so arrivals
# are read as pin properties (ps), the earliest over both corners
proc arrival_min {pin_name} {
  set arrival [get_property [sta::find_pin $pin_name] arrival_min_rise]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival * 1e-12}]
}

# Clock taps
# Each SRAM and each scan retiming flop gets a clock buffer of its own beside
# its clock pin, fed from a buffer output of its old group tree, so that the
# pin is ahead of the registers that drive its inputs at FF by the given
# advance. For a macro that is its 55 ps hold with its derate and 10 ps for
# the error of the estimate below. The buffer keeps the pin and the long wire
# off the tree's nets: hung on them directly (run 8 trial), the macros slowed
# their group roots and setup lost 80 ps. The tap is the latest whose
# estimate (tap arrival, 20 ps of buffer and 0.3 ps/um of wire at FF) meets
# the bound; the group roots themselves are left out for the same reason.
set ::tap_buffer_delay 20e-12
set ::tap_wire_delay 0.3e-12

proc hang_on_tap {name pin_name root advance prefix index} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set pin [$inst findITerm $pin_name]
  set times {}
  set seen {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $pin_name} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set time [arrival_min [$clock_pin getName]]
        if {$time ne ""} {
          lappend times $time
        }
      } elseif {$depth < 8} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 923 "No register drives the inputs of $name."
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set bound [expr {$mean - $advance}]

  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set best ""
  set earliest ""
  set pending {}
  foreach driver [[$block findNet $root] getITerms] {
    if {[$driver isInputSignal] && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      foreach output [[$driver getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[string match sram_clock_* [$net getName]] || [string match retime_clock_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set time [arrival_min [$iterm getName]]
        lassign [[$iterm getInst] getLocation] tx ty
        set distance [expr {(abs($tx - $x) + abs($ty - $y)) / $scale}]
        if {$time eq ""} {
          continue
        }
        set estimate [expr {$time + $::tap_buffer_delay + $distance * $::tap_wire_delay}]
        if {$estimate <= $bound && ($best eq "" || $estimate > [lindex $best 2])} {
          set best [list $net $time $estimate $distance]
        }
        if {$earliest eq "" || $estimate < [lindex $earliest 2]} {
          set earliest [list $net $time $estimate $distance]
        }
      } elseif {[string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    if {$earliest eq ""} {
      utl::error FLW 922 "No tap of $root below its root gives $name a clock arrival."
    }
    utl::warn FLW 924 "No tap of $root below its root is estimated [expr {$advance * 1e12}] ps ahead of the input registers of $name; the earliest is used."
    set best $earliest
  }

  lassign $best net time estimate distance
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
  set buffered [odb::dbNet_create $block "${prefix}_$index"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list $pin_name [$net getName] $time $mean [llength $times] $distance]
}

set taps {}
dict for {name root} $::sram_clock_nets {
  dict set taps $name [hang_on_tap $name clk $root 70e-12 sram_clock [dict size $taps]]
}

# A retiming flop captures the tail of a chain on the undelayed clock. Its
# tap is 30 ps ahead of that tail flop, for the flop's hold time and the
# hold uncertainty, so that hold repair starts from a small miss at most.
set index 0
dict for {name root} $::retime_clock_nets {
  dict set taps $name [hang_on_tap $name CLK $root 30e-12 retime_clock $index]
  incr index
}
detailed_placement
estimate_parasitics -placement
dict for {name tap} $taps {
  lassign $tap pin_name net time mean count distance
  set at_pin [arrival_min [[[$block findInst $name] findITerm $pin_name] getName]]
  puts [format "Clock tap %s: %s, %.1f ps at the tap, %.1f ps at the pin at FF, %.1f ps ahead of its %d input registers, %.1f um away" \
    $name $net [expr {$time * 1e12}] [expr {$at_pin * 1e12}] [expr {($mean - $at_pin) * 1e12}] $count $distance]
}
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(DCU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold, at both corners
# Setup repair takes the gate-enable paths from -209 to -68 ps in 160
# iterations, but needs 5 to 40 s an iteration at this size (run 8), so it
# is cut off at 150 iterations.
repair_timing_helper -setup -max_iterations 150
# In run 9 hold repair reached the default cap of 20% of the instances
# (RSZ-0060 at 11,477 buffers) and stopped the step, so the cap is raised.
# That many buffers break the 8% hold-buffer target, which the tree itself
# must bring down.
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
