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
  set changed 0
  foreach end $ends {
    foreach inst [path_cells $end] {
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

# Hold at FF: cells on a failing path with setup slack to spare at SS
# become one step slower
for {set round 0} {$round < 6} {incr round} {
  set ends [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach inst [path_cells $end] {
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

# Lockup latch taps
# The lockup latches' taps were set 20 ps ahead of the group 0 mean at FF,
# which left some of them up to 67 ps ahead of the core_clk mean at SS,
# past the 50 ps of port skew (run 11, first sign-off). Their tap buffers
# become one step slower.
set slowed 0
foreach inst [get_cells -quiet lockup_clock_buffer_*] {
  set slower [swapped_name [get_property $inst ref_name] -1]
  if {$slower ne ""} {
    replace_cell $inst [lib_cell_named $slower]
    incr slowed
  }
}
incr swapped $slowed
puts "ECO lockup taps: $slowed tap buffers made slower"

report_corners "ECO output"
puts "ECO: $swapped threshold voltage swaps, routing unchanged"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
