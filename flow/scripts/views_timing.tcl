# Timing model of the final database in one mode at one corner
#
# Each corner gets a session of its own with only its own Liberty loaded. With
# several corners in one session, write_timing_model gives every view the slow
# corner's clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(DCU_ROOT)
set out $::env(DCU_VIEWS)
set corner $::env(DCU_CORNER)
set mode $::env(DCU_MODE)
set tag [dict get {slow SS typical TT fast FF} $corner]
set name dcu_${mode}_${corner}

foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *250407* $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(DCU_ODB)
source $root/flow/scripts/views_names.tcl

# Parasitics
# Without a SPEF (a database short of detailed routing) the timing rests on
# the global route, or on placement, and the model is an estimate.
set spef $out/dcu_${corner}.spef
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
# write_timing_model adds the port driver's delay into every arc, and the top
# times its own driver, so the mode is read with set_driving_cell turned into
# a no-op. With the tree built the port budgets count from the mean register
# arrival. The SPEF is read again after the SDC because set_load in the SDC is
# timed wrongly until then.
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set code [catch {read_sdc $root/flow/sdc/dcu_${mode}.sdc} message]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {$code} {
  error $message
}
set_propagated_clock [all_clocks]
set parasitics [annotate $spef]
puts "Corner $corner, mode $mode, parasitics $parasitics"

# Latest arrival at a pin by clock and clock edge, in ps from that edge. The
# source paths of generated clocks are left out, and with from_registers 1 so
# are paths from input ports, whose tags carry no clock path (crpr_pin null).
# In test mode core_rst_n reaches the six handshake outputs through their
# reset gate, and the model holds that path as a combinational arc, not as
# clock to output.
proc arrivals {pin_name {from_registers 0}} {
  set found {}
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(genclk)*" [$path tag]]} {
        continue
      }
      if {$from_registers && [string match "*crpr_pin null*" [$path tag]]} {
        continue
      }
      set fields [split [$path tag]]
      set clock [lindex $fields 3]
      set edge [dict get {^ rise v fall} [lindex $fields 4]]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      set key [list $clock $edge]
      if {![dict exists $found $key] || $time > [dict get $found $key]} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  return $found
}

proc unclocked {} {
  sta::worst_slack_cmd max
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![llength [dict filter [arrivals [get_full_name $pin]] key {* rise}]]} {
      incr count
    }
  }
  return $count
}

# Rising clock at every register
# The shift mode holds scan_en through the stagger select and the SRAM chip
# enables, so that the clock gates pass the rising shift clock in OpenSTA.
set registers [llength [all_registers -clock_pins]]
set missing [unclocked]
puts "Corner $corner, mode $mode: $missing of $registers register clock pins without a rising clock"
if {$missing > 0} {
  error "$missing register clock pins see no rising clock in $mode"
}

# write_timing_model counts source latency into the model. The generated
# clocks of the stagger groups keep theirs, which is their delay line.
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}
report_worst_slack -max
report_worst_slack -min

# The model leaves out the OCV derate, so the figures for its check do too.
unset_timing_derate
sta::worst_slack_cmd max

set report [open $out/${name}.arrival w]
puts $report "mode $mode"
puts $report "database $::env(DCU_ODB)"
puts $report "corner $corner"
puts $report "parasitics $parasitics"

# Clock to output for every output port
# A model arc starts at a clock port, so an arrival from a clock made inside
# the block has no arc to hold it to and is listed apart.
set latest 0.0
set latest_port ""
set unmodelled 0
foreach port [get_ports -filter "direction == output"] {
  set port_name [get_full_name $port]
  set kinds {}
  dict for {key time} [arrivals $port_name 1] {
    set kind [expr {[[sta::find_clock [lindex $key 0]] is_generated] ? "internal" : "output"}]
    lappend kinds $kind
    puts $report [format "%s %s %s %s %.2f" $kind $port_name {*}$key $time]
    if {$kind eq "output" && $time > $latest} {
      set latest $time
      set latest_port $port_name
    }
  }
  if {"internal" in $kinds && "output" ni $kinds} {
    incr unmodelled
  }
}
puts [format "Corner %s, mode %s: latest output %s at %.1f ps after its clock, %d outputs from stagger-group clocks only" \
  $corner $mode $latest_port $latest $unmodelled]

# Port paths through the SRAMs
# The macros have a typical view only. Every functional port is registered, so
# no port path should reach a macro; we count the macro pins in the port
# fanout and fanin to say so in the model.
set macros [lmap macro [get_cells -filter "ref_name == fakeram_256x128"] {get_full_name $macro}]
set sram_paths 0
foreach pin [concat [get_fanout -flat -endpoints_only -from [all_inputs -no_clocks]] \
               [get_fanin -flat -startpoints_only -to [all_outputs]]] {
  if {[lindex [split [get_full_name $pin] /] 0] in $macros} {
    incr sram_paths
  }
}
puts $report "sram_port_paths $sram_paths"
puts "Corner $corner, mode $mode: $sram_paths SRAM pins on port paths"

# Stagger groups in shift
# The shift clock at each group's mux, the root of its tree, and its mean at
# the group's flops, for the chain and group table
if {$mode eq "shift"} {
  package require json
  set handle [open $::env(DCU_SCAN_CHAINS)]
  set chains [dict get [json::json2dict [read $handle]] chains]
  close $handle
  # The one rising clock at a clock pin, as {clock ps}
  proc rising {found pin} {
    set edges [dict filter $found script {key time} {expr {[lindex $key 1] eq "rise"}}]
    if {[dict size $edges] != 1} {
      error "[dict size $edges] rising clocks reach $pin"
    }
    return [list [lindex [dict keys $edges] 0 0] [lindex [dict values $edges] 0]]
  }
  foreach chain $chains {
    dict lappend members [dict get $chain group] {*}[dict get $chain flops]
  }
  foreach group [lsort -integer [dict keys $members]] {
    set root [expr {$group == 0 ? "u_clock.u_test_mux/Y" : "u_clock.g_group\[$group\].u_group_mux/Y"}]
    if {[sta::find_pin $root] eq "NULL"} {
      error "no group clock mux $root"
    }
    set root_arrivals [rising [arrivals $root] $root]
    set times {}
    foreach flop [dict get $members $group] {
      if {[sta::find_pin $flop/CLK] eq "NULL"} {
        error "chain flop $flop is not in the database"
      }
      set clock_arrivals [rising [arrivals $flop/CLK] $flop]
      if {[lindex $clock_arrivals 0] ne [lindex $root_arrivals 0]} {
        error "$flop is clocked by [lindex $clock_arrivals 0], its group mux by [lindex $root_arrivals 0]"
      }
      lappend times [lindex $clock_arrivals 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "group %d clock %s flops %d root %.2f clock_mean %.2f clock_min %.2f clock_max %.2f" \
      $group [lindex $root_arrivals 0] [llength $times] [lindex $root_arrivals 1] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $report

# Model, with a header that says what it rests on
write_timing_model -library_name $name -cell_name dcu $out/${name}.lib.tmp
set estimates [expr {$sram_paths > 0 || ![string match extracted* $parasitics]}]
set handle [open $out/${name}.lib.tmp]
set body [read $handle]
close $handle
set handle [open $out/${name}.lib w]
puts $handle "/* dcu timing model: mode $mode, corner $corner ($tag)"
puts $handle "   Written by write_timing_model from $::env(DCU_ODB)"
puts $handle "   Parasitics $parasitics. No OCV derate; the top applies its own."
puts $handle "   The SRAM macros have a typical view only. SRAM pins on port paths: $sram_paths."
if {$unmodelled > 0} {
  puts $handle "   $unmodelled outputs are launched only by the delayed stagger-group clocks and have no arc."
}
if {$estimates} {
  puts $handle "   The figures of this model are estimates."
} else {
  puts $handle "   No arc of this model rests on the SRAM view."
}
puts $handle "*/"
puts -nonewline $handle $body
close $handle
file delete $out/${name}.lib.tmp
