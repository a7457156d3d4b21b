# Gates on the placed database: constraints of one mode, and once, with the
# flow's own constraints, the macros and the supplies

set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(DCU_ROOT)
set mode $::env(DCU_MODE)
set ::env(DCU_SDC_DIR) $root/flow/sdc
set failures {}

# Libraries for both corners
define_corners slow fast
foreach flavour {L R SL} {
  foreach {corner tag} {slow SS fast FF} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_*.lib*] {
      if {![string match *FAKE* $file]} {
        read_liberty -corner $corner $file
      }
    }
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(DCU_ODB)
source $platform/setRC.tcl
source $root/flow/scripts/layer_rc.tcl
set block [ord::get_db_block]

if {$mode eq "flow"} {
  # Macros: inside the core, on the manufacturing grid, fixed, and apart
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros $inst
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "Checked [llength $macros] macros."
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }

  # Supplies: every supply pin on its net, and each net one connected grid
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
      }
    }
  }
  if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
}

# Constraints: the file must read without a warning, and leave no endpoint
# or input unconstrained
set sdc $::env(DCU_MODE_SDC)
puts "Mode $mode from $sdc"
utl::teeStringBegin
set code [catch {read_sdc $sdc} message]
set output [utl::teeStringEnd]
if {$code} {
  lappend failures "$mode: read_sdc failed: $message"
}
foreach line [split $output "\n"] {
  if {[regexp {(WARNING|ERROR|Warning|Error)} $line]} {
    lappend failures "$mode: [string trim $line]"
  }
}

# Flags: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops, generated clocks
foreach item [sta::check_timing_cmd 1 1 0 1 1 0 0] {
  lappend failures "$mode: [lindex $item 0]"
  foreach object [lrange [lrange $item 1 end] 0 9] {
    puts "  $object"
  }
}

# Figures for the run table
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $mode $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "PLACE CHECKS FAIL ($mode)"
  exit 1
}
puts "PLACE CHECKS PASS ($mode)"
