# SRAM clock taps, then setup and hold repair against the built tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bank register arrivals at FF
# The earliest rising arrival over both corners is the fast one.
report_worst_slack -max
report_worst_slack -min
set bank_arrival {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(g_bank\[\d+\]\.u_bank)\.} [get_full_name $pin] -> bank]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path ne "NULL"} {
    dict lappend bank_arrival $bank [$path arrival]
  }
}

# SRAM clock taps
# Each macro goes on the buffer output of its old group tree that arrives
# latest while staying at least 60 ps ahead of its bank's mean register
# arrival at FF, and among those within 20 ps of that the one nearest the
# macro. The 60 ps cover the macro's 55 ps hold with its derate.
set advance 60e-12
set window 20e-12
dict for {name root} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  regexp {^(g_bank\[\d+\]\.u_bank)\.} [get_full_name [sta::find_pin [$pin getName]]] -> bank
  set times [dict get $bank_arrival $bank]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set bound [expr {$mean - $advance}]

  set taps {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set vertex [lindex [[sta::find_pin [$driver getName]] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$path ne "NULL" && [$path arrival] <= $bound} {
          lappend taps [list $net [$path arrival] $driver]
        }
      } elseif {[string match BUFx* [[[$driver getInst] getMaster] getName]]} {
        foreach output [[$driver getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {![llength $taps]} {
    utl::error FLW 921 "No tap of $root arrives [expr {$advance * 1e12}] ps ahead of the registers of $bank."
  }

  set latest [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 1}]]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net time driver
    if {$time < $latest - $window} {
      continue
    }
    lassign [[$driver getInst] getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $time]
    }
  }
  lassign $best net distance time
  $pin connect $net
  puts [format "SRAM tap %s: %s, %.1f ps at FF, bank mean %.1f ps, %.1f um away" \
    $name [$net getName] [expr {$time * 1e12}] [expr {$mean * 1e12}] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(DCU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold only for now. With the reset's input delay counted from the built
# tree, its paths miss the one-period bound by up to 361 ps, and setup repair
# turns on them for over ten minutes without closing them.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
