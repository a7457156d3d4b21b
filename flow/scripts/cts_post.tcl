# Clock taps, group balance, clock pin slew and chain order, then repair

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

proc arrival_max {pin_name} {
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival * 1e-12}]
}

# Register and macro clock pins below a clock net, through the tree's
# buffers, inverters and clock gates. The taps of the SRAMs, retiming flops
# and lockup latches are left out.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[regexp {^(sram|retime|lockup)_clock_} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|ICG|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks side} {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set time [expr {$side eq "min" ? [arrival_min [$iterm getName]] : [arrival_max [$iterm getName]]}]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 926 "No clock arrival at [llength $sinks] sinks."
  }
  return [expr {$total / $count}]
}

# Group roots: the group 0 root buffer and the three group muxes
set group_roots [dict create 0 [$block findNet group0_clk]]
for {set group 1} {$group < 4} {incr group} {
  dict set group_roots $group [[[$block findInst "u_clock.g_group\\\[$group\\\].u_group_mux"] findITerm Y] getNet]
}
dict for {group net} $group_roots {
  if {$net eq "NULL"} {
    utl::error FLW 927 "No root net for group $group."
  }
}

# Clock taps
# Each SRAM, scan retiming flop and lockup latch gets a clock buffer of its own beside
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

proc hang_on_tap {name pin_name root advance prefix index {reference ""} {closest 0}} {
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
  if {$reference ne ""} {
    set times [list $reference]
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
    if {[regexp {^(sram|retime|lockup)_clock_} [$net getName]]} {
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
        if {$closest} {
          if {$best eq "" || abs($estimate - $bound) < abs([lindex $best 2] - $bound)} {
            set best [list $net $time $estimate $distance]
          }
        } elseif {$estimate <= $bound && ($best eq "" || $estimate > [lindex $best 2])} {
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

# Chain order by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

set taps {}
dict for {name root} $::sram_clock_nets {
  dict set taps $name [hang_on_tap $name clk $root 70e-12 sram_clock [dict size $taps]]
}

# Retiming flops and lockup latches are port registers in func, held to
# 50 ps of the core_clk mean at SS. Run 11 set the retiming taps 10 ps ahead
# of their tail flops at FF and the lockup taps 20 ps ahead of the group 0
# mean, each as the latest tap under that bound. Their pins came 20 to 34 ps
# ahead at FF, which grew to 62 ps at SS on the routed database (sign-off's
# port skew, scan_retime_6). Each now takes the tap whose estimate is
# closest to the group 0 mean at FF. The hold of the tail to retiming flop
# and scan_in to lockup latch paths this costs is left to hold repair, which
# can reach both now that every scan_in port has a buffer.
set group0_mean [mean_arrival [clock_sinks [dict get $group_roots 0]] min]
set index 0
dict for {name root} $::retime_clock_nets {
  dict set taps $name [hang_on_tap $name CLK $root 0.0 retime_clock $index $group0_mean 1]
  incr index
}
set index 0
dict for {name root} $::lockup_clock_nets {
  dict set taps $name [hang_on_tap $name CLK $root 0.0 lockup_clock $index $group0_mean 1]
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

set group_sinks [dict create]
dict for {group net} $group_roots {
  dict set group_sinks $group [clock_sinks $net]
}

# Clock pin slew
# sign-off holds clock pins to 60 ps at TT. Leaves of 20 to 40 sinks on a
# BUFx12 or an ICGx2 reached 95 ps there (run 8), so each tree driver whose
# sinks see more than 50 ps at SS with placement parasitics is upsized. In
# run 10, eight BUFx24 leaves of 8 to 13 sinks still reached 94 ps at SS:
# their sinks lie far apart, and the wire sets the slew. Such a leaf is split
# in two halves along its longer side, each behind a BUFx12 at its centre.
set larger [dict create \
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]

proc split_leaf {net index} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 4} {
    return 0
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {0 1} {
    set buffer [odb::dbInst_create $block $master "clock_split_${index}_$side"]
    set branch [odb::dbNet_create $block "clock_split_${index}_$side"]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      set iterm [lindex $entry 0]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
  }
  return 1
}

set split_index 0
for {set round 0} {$round < 6} {incr round} {
  set resized 0
  set split 0
  set worst 0.0
  set drivers [dict create]
  dict for {group sinks} $group_sinks {
    foreach iterm $sinks {
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max_rise]
      if {$slew eq "" || $slew <= 50.0} {
        continue
      }
      set worst [expr {max($worst, $slew)}]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] $driver
      }
    }
  }
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pins [llength [[$driver getNet] getITerms]]
    if {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      incr resized
    } elseif {[split_leaf [$driver getNet] $split_index]} {
      puts "Clock slew over 50 ps at SS: $name ($master), $pins pins, split"
      incr split_index
      incr split
    } else {
      puts "Clock slew over 50 ps at SS: $name ($master), $pins pins, left"
    }
  }
  puts [format "Clock slew round %d: %d drivers over 50 ps at SS (worst %.1f ps), %d upsized, %d split" \
    $round [dict size $drivers] $worst $resized $split]
  if {$resized == 0 && $split == 0} {
    break
  }
  estimate_parasitics -placement
}

# Group balance
# The four group trees are built apart, so their mean arrivals differ (55 ps
# at SS in run 9), and every path between groups then needs hold delay. The
# early groups get buffers at their roots, beside the group muxes. A root
# buffer drives a whole group, so its delay differs from group to group and
# between the corners in another ratio than the trees' (in run 10 a BUFx4
# added 13 to 16 ps at FF and about 27 ps at SS, where the trees differ by a
# factor of three). So each buffer is tried in three sizes, and kept in the
# size that brings the spread of the means closest to the targets, 10 ps at
# FF and 20 ps at SS, or taken out again if none does.
proc delay_root {net index master} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_balance_$index"]
  set delayed [odb::dbNet_create $block "clock_balance_$index"]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $delayed
}

proc undo_root {net delayed} {
  set buffer [[$delayed getFirstOutput] getInst]
  foreach iterm [$delayed getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
}

proc group_means {group_sinks} {
  set means [dict create]
  dict for {group sinks} $group_sinks {
    dict set means $group [list [mean_arrival $sinks min] [mean_arrival $sinks max]]
  }
  return $means
}
proc report_groups {title means} {
  dict for {group mean} $means {
    lassign $mean fast slow
    puts [format "%s: group %d mean %.1f ps at FF, %.1f ps at SS" $title $group [expr {$fast * 1e12}] [expr {$slow * 1e12}]]
  }
}

# Spread of the means against the targets, as the larger of the two ratios
proc balance_cost {means} {
  set fast [lmap {group mean} $means {lindex $mean 0}]
  set slow [lmap {group mean} $means {lindex $mean 1}]
  return [expr {max(([tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]) / 10e-12, \
                    ([tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]) / 20e-12)}]
}

set means [group_means $group_sinks]
report_groups "Tree" $means
set cost [balance_cost $means]
set balance_index 0
for {set round 0} {$round < 6 && $cost > 1.0} {incr round} {
  set target [tcl::mathfunc::max {*}[lmap {group mean} $means {lindex $mean 0}]]
  set kept 0
  foreach group [dict keys $means] {
    if {[lindex [dict get $means $group] 0] >= $target - 2e-12} {
      continue
    }
    set net [dict get $group_roots $group]
    set best ""
    foreach master {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
      set delayed [delay_root $net $balance_index $master]
      estimate_parasitics -placement
      set trial [group_means $group_sinks]
      set trial_cost [balance_cost $trial]
      undo_root $net $delayed
      if {$trial_cost < $cost && ($best eq "" || $trial_cost < [lindex $best 1])} {
        set best [list $master $trial_cost]
      }
    }
    if {$best ne ""} {
      lassign $best master cost
      dict set group_roots $group [delay_root $net $balance_index $master]
      incr balance_index
      incr kept
      estimate_parasitics -placement
      set means [group_means $group_sinks]
      report_groups [format "Balance round %d, group %d behind a %s (spread %.2f of the targets)" $round $group $master $cost] $means
    }
  }
  if {$kept == 0} {
    break
  }
}

detailed_placement
estimate_parasitics -placement
report_groups "Balanced" [group_means $group_sinks]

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
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
