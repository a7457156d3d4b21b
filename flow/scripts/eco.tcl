# Timing ECO on the routed database

# Setup, hold and slew are judged with extracted parasitics at both
# corners, and the misses are mended by threshold voltage swaps, which keep
# every route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# The routed database's SDC holds the port budgets as the clock tree step
# set them from the built tree.
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

source [file join [file dirname [info script]] eco_names.tcl]

# Parasitics from eco_extract.tcl, read at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

report_corners "ECO input"

# Threshold voltage swaps
# repair_timing on this routed database with the extracted SPEF stopped on
# signal 11 ten iterations in (run 11), so the ECO changes only the
# threshold voltage of cells on the failing paths. R, L and SL cells share
# one footprint and pin layout, so the routing stands and needs no repair.
proc lib_cell_named {name} {
  return [lindex [get_lib_cells */$name] 0]
}

proc swapped_name {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Combinational cells of a path, the sequential cells, the clock cells and
# the dont_touch delay cells aside
proc path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|DLL|ICG|HB)} $master] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Slew: the driver of each pin over its Liberty limit becomes SLVT, whose
# stronger drive gives a shorter transition
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set drivers [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [$driver instance]] [$driver instance]
  }
}
set swapped 0
dict for {name inst} $drivers {
  set faster [swapped_name [get_property $inst ref_name] 2]
  if {$faster eq ""} {
    set faster [swapped_name [get_property $inst ref_name] 1]
  }
  if {$faster ne "" && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    replace_cell $inst [lib_cell_named $faster]
    incr swapped
  }
}
puts "ECO slew: [dict size $drivers] drivers of pins over their limit, $swapped made faster"

# Setup at SS: every cell on a failing path becomes SLVT, hold buffers aside,
# since a faster hold buffer gives back the hold it was put in for
for {set round 0} {$round < 6} {incr round} {
  set ends [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  # Path ends go stale at the next timing query or edit, so the cells of
  # every path are taken first.
  set cell_lists [lmap end $ends {path_cells $end}]
  set changed 0
  foreach cells $cell_lists {
    foreach inst $cells {
      set name [get_full_name $inst]
      if {[string match hold* $name]} {
        continue
      }
      set faster [swapped_name [get_property $inst ref_name] 2]
      if {$faster eq ""} {
        set faster [swapped_name [get_property $inst ref_name] 1]
      }
      if {$faster ne ""} {
        replace_cell $inst [lib_cell_named $faster]
        incr changed
      }
    }
  }
  incr swapped $changed
  puts [format "ECO setup round %d: %d failing endpoints, %d cells made faster" $round [llength $ends] $changed]
  if {$changed == 0} {
    break
  }
}

# Port register taps
# Lockup latches and retiming flops hang on taps of their own, and sign-off
# holds them, as port registers, to 50 ps of the core_clk mean in func. Run
# 11 set its lockup taps 20 ps ahead of the group 0 mean at FF, and they came
# up to 67 ps ahead at SS. A tap buffer whose sink is more than 30 ps ahead
# of the mean over the register clock pins at SS becomes one step slower,
# and one more than 30 ps behind it one step faster. This runs ahead of the
# hold rounds below, which then mend what a slower tap costs.
proc core_arrival {pin_name scene side} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $scene ^$side core_clk ^ (clock prop)*" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set inst [$pin instance]
    if {![regexp {^(DFF|SDF|DLL)} [get_property $inst ref_name]]} {
      continue
    }
    set time [core_arrival [get_full_name $pin] slow max]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 940 "No core_clk arrival at any register clock pin."
  }
  return [expr {$total / $count}]
}

set mean [register_clock_mean]
set moved 0
foreach inst [get_cells -quiet {lockup_clock_buffer_* retime_clock_buffer_*}] {
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set time [core_arrival [get_full_name $sink] slow max]
    if {$time eq ""} {
      utl::error FLW 941 "No core_clk arrival at [get_full_name $sink]."
    }
    set step 0
    if {$time < $mean - 30.0} {
      set step -1
    } elseif {$time > $mean + 30.0} {
      set step 1
    }
    set swapped_to [expr {$step == 0 ? "" : [swapped_name [get_property $inst ref_name] $step]}]
    puts [format "ECO tap %s: %s at %.1f ps at SS, mean %.1f ps%s" [get_full_name $inst] \
      [get_full_name $sink] $time $mean [expr {$swapped_to eq "" ? "" : ", now $swapped_to"}]]
    if {$swapped_to ne ""} {
      replace_cell $inst [lib_cell_named $swapped_to]
      incr moved
    }
  }
}
incr swapped $moved
puts "ECO taps: $moved tap buffers swapped for port skew"

# Hold at FF: cells on a failing path with setup slack to spare at SS
# become one step slower
for {set round 0} {$round < 6} {incr round} {
  set ends [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  set cell_lists [lmap end $ends {path_cells $end}]
  set changed 0
  foreach cells $cell_lists {
    foreach inst $cells {
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      set spare [get_property $output slack_max]
      if {$spare eq "" || $spare < 60.0} {
        continue
      }
      set slower [swapped_name [get_property $inst ref_name] -1]
      if {$slower ne ""} {
        replace_cell $inst [lib_cell_named $slower]
        incr changed
        break
      }
    }
  }
  incr swapped $changed
  puts [format "ECO hold round %d: %d failing endpoints, %d cells made slower" $round [llength $ends] $changed]
  if {$changed == 0} {
    break
  }
}

report_corners "ECO output"
puts "ECO: $swapped threshold voltage swaps, routing unchanged"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
