# Scan chains in clock leaf order

# Each chain keeps its flops, lockup latch and retiming flop, but its body is
# stitched again once the tree is built: leaf by leaf, the latest leaf first,
# so that every shift path runs from a flop to one clocked no later. Stitched
# by location alone, half of run 9's hold TNS before repair sat on SI pins.
# Within a leaf the flops follow the shortest hop from the one before.
package require json

set block [ord::get_db_block]
set place_definition [file rootname $::env(DCU_SCAN_DEFINITION)]_place.json
set file [open $place_definition]
set definition [json::json2dict [read $file]]
close $file

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_flop {block name} {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "Scan flop $name not found."
  }
  return $inst
}

proc early_arrival {iterm} {
  set arrival [get_property [sta::find_pin [$iterm getName]] arrival_min_rise]
  if {$arrival eq ""} {
    utl::error FLW 961 "No clock arrival at [$iterm getName]."
  }
  return $arrival
}

# The QN net of a flop, made if the flop had none
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Index of the flop whose early arrival is closest to a target (ps)
proc closest {insts target} {
  set best 0
  set best_gap ""
  set index 0
  foreach inst $insts {
    set gap [expr {abs([early_arrival [$inst findITerm CLK]] - $target)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  return $best
}

set chains {}
set reordered 0
set worst_rise 0.0
foreach chain [dict get $definition chains] {
  set flops [lmap name [dict get $chain flops] {find_flop $block $name}]

  # Leaves and their early arrivals
  set leaves [dict create]
  foreach inst $flops {
    set clock [$inst findITerm CLK]
    dict lappend leaves [[$clock getNet] getName] [list $inst [early_arrival $clock]]
  }
  set order {}
  dict for {leaf members} $leaves {
    set times [lmap member $members {lindex $member 1}]
    lappend order [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  # Latest leaf first; nearest neighbour inside a leaf
  set ordered {}
  set x ""
  set y ""
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set members [lmap member [dict get $leaves [lindex $entry 0]] {lindex $member 0}]
    while {[llength $members]} {
      set best 0
      if {$x ne ""} {
        set best_distance ""
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ordered $inst
      lassign [$inst getLocation] x y
    }
  }

  # The ends are port registers, held to 50 ps of the mean arrival in func.
  # The tail is the flop closest to 15 ps after the chain's mean, for output
  # hold, and a chain of group 0, which takes scan_in straight into its head,
  # starts with the flop closest to 15 ps before it. Run 10 took the latest
  # and the earliest flop, which lay up to the group's whole skew from the
  # mean. Each end costs one step up in clock arrival, on an inner net where
  # hold repair can reach it.
  set times [lmap inst $ordered {early_arrival [$inst findITerm CLK]}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set tail_index [closest $ordered [expr {$mean + 15.0}]]
  set ordered [concat [lreplace $ordered $tail_index $tail_index] [list [lindex $ordered $tail_index]]]
  if {[dict get $chain lockup] eq ""} {
    set head_index [closest [lrange $ordered 0 end-1] [expr {$mean - 15.0}]]
    set ordered [concat [list [lindex $ordered $head_index]] [lreplace $ordered $head_index $head_index]]
  }

  # Largest step up in clock arrival along the body
  for {set index 2} {$index < [llength $ordered] - 1} {incr index} {
    set rise [expr {[early_arrival [[lindex $ordered $index] findITerm CLK]] \
      - [early_arrival [[lindex $ordered [expr {$index - 1}]] findITerm CLK]]}]
    set worst_rise [expr {max($worst_rise, $rise)}]
  }

  # Head: the lockup latch or the scan_in port
  set first [lindex $ordered 0]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  [$first findITerm SI] connect $head
  if {[dict get $chain lockup] ne ""} {
    set lockup [$block findInst [dict get $chain lockup]]
    lassign [$first getLocation] fx fy
    $lockup setLocation $fx $fy
  }

  # Body
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    [[lindex $ordered $index] findITerm SI] connect [output_net $block [lindex $ordered [expr {$index - 1}]]]
  }

  # Tail: the retiming flop or the scan_out buffer
  set last [lindex $ordered end]
  set tail_name [expr {[dict get $chain retime] ne "" ? [dict get $chain retime] : "scan_out_buffer_[dict get $chain chain]"}]
  set tail_inst [$block findInst $tail_name]
  if {$tail_inst eq "NULL"} {
    utl::error FLW 962 "Chain [dict get $chain chain] has no tail cell $tail_name."
  }
  set tail_pin [expr {[dict get $chain retime] ne "" ? "D" : "A"}]
  [$tail_inst findITerm $tail_pin] disconnect
  [$tail_inst findITerm $tail_pin] connect [output_net $block $last]
  lassign [$last getLocation] lx ly
  $tail_inst setLocation $lx $ly

  # Links that no longer feed anything
  foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [string match scan_link_* [$net getName]] && [llength [$net getITerms]] == 1} {
      [$inst findITerm QN] disconnect
      odb::dbNet_destroy $net
    }
  }

  dict set chain flops [lmap inst $ordered {string map {\\ {}} [$inst getName]}]
  lappend chains $chain
  incr reordered
}

# The chain definition as the later steps read it
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set file [open $::env(DCU_SCAN_DEFINITION) w]
puts $file "\{\n  \"chains\": \["
set entries {}
foreach chain $chains {
  set lines {}
  foreach key {chain group} {
    lappend lines "      \"$key\": [dict get $chain $key]"
  }
  foreach key {scan_in scan_out lockup retime} {
    lappend lines "      \"$key\": [json_string [dict get $chain $key]]"
  }
  foreach key {inverted bits length} {
    lappend lines "      \"$key\": [dict get $chain $key]"
  }
  lappend lines "      \"flops\": \[[join [lmap name [dict get $chain flops] {json_string $name}] {, }]\]"
  lappend entries "    \{\n[join $lines ",\n"]\n    \}"
}
puts $file [join $entries ",\n"]
puts $file "  \]\n\}"
close $file
puts [format "Stitched %d chains again in clock leaf order, largest step up in clock arrival inside a body %.1f ps at FF" \
  $reordered $worst_rise]
