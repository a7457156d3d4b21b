# Timing model of the final database at one corner
#
# Each corner gets a session of its own with only its own Liberty loaded. With
# several corners in one session, write_timing_model gives every view the slow
# corner's clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(DCU_ROOT)
set out $::env(DCU_VIEWS)
set corner $::env(DCU_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *250407* $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(DCU_ODB)

# Parasitics
# Without a SPEF (a database short of detailed routing) the timing rests on
# the global route, or on placement, and the model is an estimate.
set spef $out/dcu.spef
proc annotate {spef} {
  if {[file exists $spef]} {
    read_spef $spef
    return "extracted ($spef)"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $::env(DCU_ROOT)/flow/scripts/layer_rc.tcl
  if {![catch {estimate_parasitics -global_routing}]} {
    return "estimated from the global route"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
annotate $spef

# Constraints
# With the tree built the port budgets count from the mean register arrival.
# The SPEF is read again after the SDC because set_load in the SDC is timed
# wrongly until then.
set ::clock_tree_built 1
read_sdc $root/flow/sdc/dcu_view.sdc
set_propagated_clock [all_clocks]
set parasitics [annotate $spef]
puts "Corner $corner, parasitics $parasitics"

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

# Clock to output, for the check of the model
report_worst_slack -max
report_worst_slack -min
set worst 0.0
set worst_port ""
foreach port [get_ports -filter "direction == output"] {
  set path [sta::vertex_worst_arrival_path [lindex [[sta::find_pin [get_full_name $port]] vertices] 0] max]
  if {$path eq "NULL"} {
    continue
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_port [get_full_name $port]
  }
}
set report [open $out/dcu_${corner}.arrival w]
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report [format "output_arrival_ps %.1f %s" $worst $worst_port]
close $report
puts [format "Corner %s: latest output %s at %.1f ps after core_clk" $corner $worst_port $worst]

write_timing_model -library_name dcu_${corner} -cell_name dcu $out/dcu_${corner}.lib
