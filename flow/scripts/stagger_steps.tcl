# Delay of each shift stagger step at the typical, slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners typical slow fast
foreach {corner tag} {typical TT slow SS fast FF} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${tag}_nldm_*.lib*] {
    if {![string match *FAKE* $file] && ![string match *250407* $file]} {
      read_liberty -corner $corner $file
    }
  }
}
read_db $::env(DCU_ODB)

# Parasitics
# A routed database comes with its SPEF, which holds the kit's one RC corner.
if {[info exists ::env(DCU_SPEF)] && $::env(DCU_SPEF) ne ""} {
  foreach corner {typical slow fast} {
    read_spef -corner $corner $::env(DCU_SPEF)
  }
  puts "Stagger step parasitics extracted, from $::env(DCU_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "Stagger step parasitics estimated from placement"
}

# The steps hang off scan_clk with no clock defined, so an unclocked input
# delay gives the path its start.
set_input_delay 0 [get_ports scan_clk]
set cells [llength [get_cells u_clock.g_step\[1\].g_cell*]]
foreach corner {typical slow fast} {
  set previous 0.0
  foreach step {1 2 3} {
    set last [get_pins u_clock.g_step\[$step\].g_cell\[[expr {$cells - 1}]\].u_delay/Y]
    utl::redirectStringBegin
    report_checks -from [get_ports scan_clk] -through $last -unconstrained -corner $corner -path_delay max
    set report [utl::redirectStringEnd]
    set pattern "(\[-\\d.\]+)\\s+\[v^\] u_clock.g_step.$step..g_cell.[expr {$cells - 1}]..u_delay/Y"
    if {![regexp $pattern $report -> arrival]} {
      utl::error FLW 940 "No path through the end of step $step."
    }
    puts [format "%-7s step %d: %6.1f ps from scan_clk, step %6.1f ps, %5.1f ps a cell" \
      $corner $step $arrival [expr {$arrival - $previous}] [expr {($arrival - $previous) / $cells}]]
    set step_ps($corner,$step) [expr {$arrival - $previous}]
    set previous $arrival
  }
  set group3_ps($corner) $previous
}

# Targets: 0.5 ns steps at the typical corner within 10%, and group 3
# inside the 2.5 ns high phase of the undelayed clock at SS, with 100 ps left
# for the lockup latch's hold.
set failures 0
foreach step {1 2 3} {
  if {$step_ps(typical,$step) < 450.0 || $step_ps(typical,$step) > 550.0} {
    puts [format "step FAIL: typical step %d is %.1f ps, outside 450 to 550 ps" $step $step_ps(typical,$step)]
    incr failures
  }
}
if {$group3_ps(slow) > 2400.0} {
  puts [format "step FAIL: group 3 lags %.1f ps at SS, over 2400 ps" $group3_ps(slow)]
  incr failures
}
if {$failures == 0} {
  puts "step check PASS"
} else {
  puts "step check FAIL"
  exit 1
}
