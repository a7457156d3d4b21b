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
# Each macro goes on a buffer output of its old group tree. The candidates
# are the outputs that arrive at least 60 ps ahead of the bank's mean
# register arrival at FF, latest first. A candidate is kept only if the
# arrival at the macro's own clock pin, with the added wire and load, is
# still 60 ps ahead; otherwise the next one is tried. The 60 ps cover the
# macro's 55 ps hold with its derate.
set advance 60e-12
proc pin_arrival_min {iterm} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}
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
        set time [pin_arrival_min $driver]
        if {$time ne "" && $time <= $bound} {
          lappend taps [list $net $time $driver]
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

  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chosen ""
  foreach tap [lsort -real -decreasing -index 1 $taps] {
    lassign $tap net time driver
    $pin connect $net
    estimate_parasitics -placement
    set at_pin [pin_arrival_min $pin]
    if {$at_pin ne "" && $at_pin <= $bound} {
      lassign [[$driver getInst] getLocation] tx ty
      set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double([$block getDbUnitsPerMicron])}]
      set chosen [list $net $time $at_pin $distance]
      break
    }
    $pin disconnect
  }
  if {$chosen eq ""} {
    utl::error FLW 922 "No tap of $root keeps the clock pin of $name [expr {$advance * 1e12}] ps ahead of the registers of $bank."
  }
  lassign $chosen net time at_pin distance
  puts [format "SRAM tap %s: %s, %.1f ps at the tap and %.1f ps at the pin at FF, bank mean %.1f ps, %.1f um away" \
    $name [$net getName] [expr {$time * 1e12}] [expr {$at_pin * 1e12}] [expr {$mean * 1e12}] $distance]
}
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(DCU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold, at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
