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
# delay gives the path its start. Each group's lag is read where its delay
# line enters its group mux, against scan_clk at the test clock mux, and the
# step is the difference between neighbouring groups. The mux outputs carry
# the whole group net before the clock tree, so they are not used.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 [get_ports scan_clk]

proc mux_arrival {pin corner} {
  utl::redirectStringBegin
  report_checks -from [get_ports scan_clk] -through [get_pins [string map {[ \\[ ] \\]} $pin]] \
    -unconstrained -corner $corner -path_delay max -fields {input_pin}
  set report [utl::redirectStringEnd]
  set pattern "(\[-\\d.\]+)\\s+\[v^\] [string map {[ \\[ ] \\] . \\.} $pin] "
  if {![regexp $pattern $report -> arrival]} {
    utl::error FLW 940 "No path from scan_clk through $pin."
  }
  return $arrival
}

set muxes [list u_clock.u_test_mux/B1]
foreach group {1 2 3} {
  lappend muxes u_clock.g_group\[$group\].u_group_mux/B1
}
foreach corner {typical slow fast} {
  set base [mux_arrival [lindex $muxes 0] $corner]
  set previous 0.0
  foreach step {1 2 3} {
    set lag [expr {[mux_arrival [lindex $muxes $step] $corner] - $base}]
    puts [format "%-7s step %d: group %d lags group 0 by %6.1f ps, step %6.1f ps" \
      $corner $step $step $lag [expr {$lag - $previous}]]
    set step_ps($corner,$step) [expr {$lag - $previous}]
    set previous $lag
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
