# Hold in shift before the clock tree: the stagger is applied as an ideal
# latency at each group mux, so that paths between groups into the pins
# that stay timed in shift (SI, clock gate enables, SRAM inputs) show up.

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners fast
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_*.lib*] {
  if {![string match *FAKE* $file]} {
    read_liberty -corner fast $file
  }
}
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(DCU_ODB)
source $platform/setRC.tcl
estimate_parasitics -placement

# Early delay of each group's delay line at FF, measured before the
# constraints are read, from an unclocked start at scan_clk
set_input_delay 0 [get_ports scan_clk]
proc early_arrival {pin} {
  utl::redirectStringBegin
  report_checks -from [get_ports scan_clk] -through $pin -unconstrained -path_delay min -corner fast -fields {input_pin}
  set report [utl::redirectStringEnd]
  set name [regsub -all {[][]} [get_full_name $pin] .]
  if {![regexp "(\[-\\d.\]+)\\s+\[v^\] $name" $report -> arrival]} {
    utl::error FLW 941 "No early path through [get_full_name $pin]."
  }
  return $arrival
}
set start [early_arrival [get_pins u_clock.g_step\[1\].g_cell\[0\].u_delay/A]]
set latency {}
foreach group {1 2 3} {
  # The last cell of each step is the branch to its group mux
  set cells [llength [get_cells u_clock.g_step\[$group\].g_cell*]]
  set last [get_pins u_clock.g_step\[$group\].g_cell\[[expr {$cells - 1}]\].u_delay/Y]
  lappend latency [expr {[early_arrival $last] - $start}]
}
unset_input_delay [get_ports scan_clk]

read_sdc $::env(DCU_ROOT)/flow/sdc/dcu_shift.sdc
foreach group {1 2 3} delay $latency {
  set_clock_latency $delay [get_pins u_clock.g_group\[$group\].u_group_mux/Y]
  puts [format "Group %d latency at FF: %.1f ps" $group $delay]
}

set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set kinds [dict create]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  regsub {^.*/} $pin {} name
  dict incr kinds "$cell/$name"
}
puts "Shift hold at FF: [llength $ends] endpoints below zero"
dict for {kind count} $kinds {
  puts [format "  %6d %s" $count $kind]
}
report_checks -path_delay min -group_path_count 3 -fields {input_pin} -digits 1
