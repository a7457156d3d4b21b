# Scan insertion, second step: stitch the SDFH flops into 16 chains by
# location, four for each stagger group

source [file join [file dirname [info script]] clock_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chains_per_group 4
set groups 4

# Clock sources
# Group 0 is the test clock mux output, groups 1 to 3 the group muxes.
set source_group [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock\.u_test_mux$} $name]} {
    set undelayed [[$inst findITerm Y] getNet]
    dict set source_group $name 0
  } elseif {[regexp {^u_clock\.g_group\\?\[(\d+)\\?\]\.u_group_mux$} $name -> group]} {
    dict set source_group $name $group
  }
}
if {[dict size $source_group] != $groups} {
  utl::error FLW 930 "Found [dict size $source_group] group clock sources, expected $groups."
}

# The group whose clock reaches a flop, through clock gates and buffers
proc clock_group {iterm source_group} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return -1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $source_group $name]} {
      return [dict get $source_group $name]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return -1
    }
  }
  return -1
}

# Flops by group, with their places
set members [dict create]
for {set group 0} {$group < $groups} {incr group} {
  dict set members $group {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [$inst findITerm CLK] $source_group]
  if {$group < 0} {
    utl::error FLW 931 "[$inst getName] is clocked by no stagger group."
  }
  lassign [$inst getLocation] x y
  dict lappend members $group [list $x $y $inst]
}

# Split a list of {x y inst} into two halves of equal count across its longer side
proc bisect {flops} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $flops]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Order a cluster as a U: west along its lower half, back east along its
# upper half, so that both chain ends lie on the east side near the scan pins.
proc chain_order {flops} {
  set by_y [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $by_y $half end]]
  return [concat $lower $upper]
}

# Connect an input pin to a port's net, creating the net if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# An output port gets a net of its own. Before stitching, scan_out is held
# low by a tie cell, perhaps through port buffers; whatever is left without
# a load once the port has gone is removed.
proc fresh_output_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "No port $name."
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    $old rename "${name}_released"
    remove_unloaded $old
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
      utl::error FLW 933 "[$net getName] is driven by [$inst getName] ($master)."
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Every scan_in port enters through a buffer of its own beside the pin, as
# sign-off's port_buffers item asks. Without it, nine ports of run 11 drove
# their chain head or lockup latch directly, and four such paths missed hold
# by up to 3.3 ps at FF with no cell on them for the ECO to slow down.
proc input_buffer {block port_net chain} {
  set bterm [lindex [$port_net getBTerms] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    utl::error FLW 935 "Port [$bterm getName] has no placed pin."
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set retime_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set report {}

for {set group 0} {$group < $groups} {incr group} {
  set flops [dict get $members $group]
  if {[llength $flops] < $chains_per_group} {
    utl::error FLW 934 "Stagger group $group has [llength $flops] scan flops."
  }
  set clusters {}
  foreach half [bisect $flops] {
    lappend clusters {*}[bisect $half]
  }

  for {set local 0} {$local < $chains_per_group} {incr local} {
    set chain [expr {$group * $chains_per_group + $local}]
    set ordered [lmap flop [chain_order [lindex $clusters $local]] {lindex $flop 2}]
    set first [lindex $ordered 0]
    set last [lindex $ordered end]
    set in_net [input_buffer $block [port_net $block "scan_in\[$chain\]"] $chain]
    set out_net [fresh_output_net $block "scan_out\[$chain\]"]
    set lockup ""
    set retime ""

    # Head: groups 1 to 3 enter through a lockup latch on the undelayed clock
    if {$group > 0} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set head [odb::dbNet_create $block "scan_head_$chain"]
      [$lockup findITerm CLK] connect $undelayed
      [$lockup findITerm D] connect $in_net
      [$lockup findITerm Q] connect $head
      [$first findITerm SI] connect $head
      place_beside $lockup $first
    } else {
      [$first findITerm SI] connect $in_net
    }

    # Body: each flop shifts from the QN of the one before
    set previous $first
    foreach inst [lrange $ordered 1 end] {
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$previous getName]"]
        [$previous findITerm QN] connect $net
      }
      [$inst findITerm SI] connect $net
      set previous $inst
    }

    # Tail: groups 1 to 3 leave through a retiming flop on the undelayed clock
    set tail [[$last findITerm QN] getNet]
    if {$tail eq "NULL"} {
      set tail [odb::dbNet_create $block "scan_tail_$chain"]
      [$last findITerm QN] connect $tail
    }
    if {$group > 0} {
      set retime [odb::dbInst_create $block $retime_master "scan_retime_$chain"]
      [$retime findITerm CLK] connect $undelayed
      [$retime findITerm D] connect $tail
      set retimed [odb::dbNet_create $block "scan_retimed_$chain"]
      [$retime findITerm QN] connect $retimed
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $retimed
      [$buffer findITerm Y] connect $out_net
      place_beside $retime $last
      place_beside $buffer $last
    } else {
      # The last flop's QN also feeds its own logic, so the port gets a
      # buffer of its own rather than sharing that net.
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $tail
      [$buffer findITerm Y] connect $out_net
      place_beside $buffer $last
    }

    # Every SDFH and the retiming flop invert, the lockup latch does not.
    # Names go out as the netlist spells them, without odb's escapes.
    set bits [expr {[llength $ordered] + ($retime ne "" ? 1 : 0)}]
    lappend report [dict create chain $chain group $group \
      lockup [expr {$lockup eq "" ? "" : [$lockup getName]}] \
      retime [expr {$retime eq "" ? "" : [$retime getName]}] \
      bits $bits inverted [expr {$bits % 2}] \
      flops [lmap inst $ordered {string map {\\ {}} [$inst getName]}]]
  }
}

# Chain and stagger-group definition for the scan simulation and hand-off
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
# The clock tree step orders each chain again by clock leaf and writes the
# definition anew, from this copy of the placed order.
set place_definition [file rootname $::env(DCU_SCAN_DEFINITION)]_place.json
set file [open $place_definition w]
puts $file "\{\n  \"chains\": \["
set entries {}
foreach entry $report {
  set lines {}
  lappend lines "      \"chain\": [dict get $entry chain]"
  lappend lines "      \"group\": [dict get $entry group]"
  lappend lines "      \"scan_in\": [json_string "scan_in\[[dict get $entry chain]\]"]"
  lappend lines "      \"scan_out\": [json_string "scan_out\[[dict get $entry chain]\]"]"
  lappend lines "      \"lockup\": [json_string [dict get $entry lockup]]"
  lappend lines "      \"retime\": [json_string [dict get $entry retime]]"
  lappend lines "      \"inverted\": [expr {[dict get $entry inverted] ? "true" : "false"}]"
  lappend lines "      \"bits\": [dict get $entry bits]"
  lappend lines "      \"length\": [llength [dict get $entry flops]]"
  lappend lines "      \"flops\": \[[join [lmap name [dict get $entry flops] {json_string $name}] {, }]\]"
  lappend entries "    \{\n[join $lines ",\n"]\n    \}"
}
puts $file [join $entries ",\n"]
puts $file "  \]\n\}"
close $file
file copy -force $place_definition $::env(DCU_SCAN_DEFINITION)

# Figures
for {set group 0} {$group < $groups} {incr group} {
  set lengths {}
  foreach entry $report {
    if {[dict get $entry group] == $group} {
      lappend lengths [llength [dict get $entry flops]]
    }
  }
  puts "Scan group $group: [llength [dict get $members $group]] flops, chain lengths [join $lengths { }]"
}
puts "Scan chains written to $::env(DCU_SCAN_DEFINITION)"
