# Buffer ECO with incremental routing on the routed database

# Runs after the threshold voltage ECO (eco.tcl) on its 5_route.odb, with
# the same extracted parasitics. It mends what a swap cannot:
#  - an input port that meets logic with no buffer (sign-off's port_buffers
#    item) gets a buffer beside its pin;
#  - the loads of a net still over their slew limit get a buffer at their
#    centre;
#  - a hold miss at FF whose endpoint has setup slack to spare at SS gets a
#    buffer before the endpoint pin.
# With none of these, the database is left as it is. Otherwise only the new
# buffers move in legalisation, the nets whose pins changed lose their
# wires, and global and detailed routing run incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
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
report_corners "ECO route input"

# Edits, collected before any change
# Input ports: every load of the port's net must be a buffer. The clock
# ports are the tree's business.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [regexp {clk} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_nets [list [$net getName] $bterm]
      break
    }
  }
}

utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set slew_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne "" && [get_property $pin direction] eq "input"} {
      dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}

# Hold misses at FF whose endpoint has setup to spare at SS. The path ends
# go stale at the next timing query, so their pins are taken first, each
# once: an endpoint comes once for each path group.
proc hold_misses {} {
  set names [lsort -unique [lmap end [sta::find_timing_paths -path_delay min -scenes fast \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {get_full_name [$end pin]}]]
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "ECO route: hold miss at port $name left"
      continue
    }
    set spare [get_property $pin slack_max]
    if {$spare ne "" && $spare >= 40.0} {
      lappend pins $pin
    } else {
      puts "ECO route: hold miss at $name left, [expr {$spare eq "" ? "no" : $spare}] ps of setup"
    }
  }
  return $pins
}
set hold_pins [hold_misses]

puts "ECO route: [llength $port_nets] unbuffered input ports, [dict size $slew_loads] nets over the slew limit, [llength $hold_pins] hold misses to buffer"
if {![llength $port_nets] && ![dict size $slew_loads] && ![llength $hold_pins]} {
  puts "ECO route: nothing to change, 5_route.odb left as it is"
  exit
}

# Instances and the pins of every net before the edits, to find the new
# buffers (insert_buffer appends a number to the names it is given) and the
# nets to route again
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -start_incremental

set index 0
foreach entry $port_nets {
  lassign $entry net_name bterm
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]
  # Keep the buffer inside the core, a few microns in from the pin
  set die [$block getCoreArea]
  set x [expr {min(max($x, [$die xMin] / $scale + 3.0), [$die xMax] / $scale - 3.0)}]
  set y [expr {min(max($y, [$die yMin] / $scale + 3.0), [$die yMax] / $scale - 3.0)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net_name] -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_buffered_$index
  incr index
}

set index 0
dict for {net_name pins} $slew_loads {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / $scale}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / $scale}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_buffered_$index
  puts "ECO route: $net_name, [llength $pins] loads over the slew limit, behind eco_slew_buffer_$index"
  incr index
}

# One buffer in front of each missing endpoint a round, until hold is met
# or no miss has setup to spare. A new net has no extracted parasitics and
# is timed without wire; each buffer sits beside its endpoint.
set index 0
for {set round 0} {$round < 4 && [llength $hold_pins]} {incr round} {
  foreach pin $hold_pins {
    set slack [get_property $pin slack_min]
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {[$box xMin] / $scale}]
    set y [expr {[$box yMin] / $scale}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_buffer_$index -net_name eco_hold_buffered_$index
    puts [format "ECO route: hold round %d, %s at %.1f ps behind eco_hold_buffer_%d" $round [get_full_name $pin] $slack $index]
    incr index
  }
  set hold_pins [hold_misses]
}
report_corners "ECO route buffers placed (new nets without wire)"

# Legalise the new buffers only
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr cleared
  }
}
puts "ECO route: [llength $added] buffers added, $cleared nets to route again"
global_route -end_incremental

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net loses its wires too and the router runs
# again, at most four times. Its output is captured to find the pin, and
# printed after each try.
for {set try 0} {1} {incr try} {
  utl::redirectStringBegin
  set failed [catch {detailed_route {*}$drt_args} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$try >= 4 || ![llength $pins]} {
    error "ECO route: detailed routing failed: $message"
  }
  foreach {match pin_name} $pins {
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO route: no net at $pin_name"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO route: try $try stopped at $pin_name without an access point; [$net getName] loses its wires"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The new nets carry no extracted parasitics here; the final stage and
# sign-off extract the whole database again.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO route: written"
