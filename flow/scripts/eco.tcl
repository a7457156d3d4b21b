# Timing ECO on the routed database

# Setup and hold are judged with extracted parasitics at both corners, and
# the failing paths are mended by threshold voltage swaps, which keep every
# route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# The routed database's SDC holds the port budgets as the clock tree step
# set them from the built tree.
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The extraction reaches timing only through a SPEF, read for each corner
proc extract {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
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

# Net names
# A Verilog netlist cannot hold a net and an instance of one name, and the
# tree step names its balance and split buffers after their output nets.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from instances of the same name"

extract
report_corners "ECO input"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "ECO: no setup or hold miss, the routed database is kept as it is."
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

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

# Setup at SS: every cell on a failing path becomes SLVT, hold buffers aside,
# since a faster hold buffer gives back the hold it was put in for
set swapped 0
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

report_corners "ECO output"
puts "ECO: $swapped threshold voltage swaps, routing unchanged"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
