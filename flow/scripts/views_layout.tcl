# Abstract, netlists and parasitics of the final database

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(DCU_VIEWS)
read_db $::env(DCU_ODB)
source [file dirname [info script]]/views_names.tcl
puts "Netlist: $views_renamed nets renamed apart from the instance of the same name"
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply pins on M8
# The grid brings the supplies out on its M9 straps only. The M8 straps join
# the same pins here, in this session alone, so that the top can reach the
# mesh on either layer.
set mesh [$tech findLayer M8]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    error "supply net [$net getName] has no pin"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $mesh} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $mesh [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
}
puts "Abstract: $added M8 straps added to the supply pins"

# Abstract
# Every layer that the block uses becomes one whole-layer obstruction. M8 and
# M9 hold only the supply mesh, which is all pin, so their obstructions are
# taken out again and the top may route over the block between the straps.
# The threshold-voltage implants are dropped as well, since they are no
# routing layers.
write_abstract_lef -bloat_occupied_layers $out/dcu.lef.tmp
set handle [open $out/dcu.lef.tmp]
set lef [read $handle]
close $handle
if {![regexp -indices {\n\s*OBS\n.*?\n\s*END\n} $lef section]} {
  error "the abstract has no obstructions"
}
set obstructions [string range $lef {*}$section]
set removed [regsub -all {\n\s*LAYER M[89] ;\n\s*RECT[^;]*;} $obstructions {} obstructions]
if {$removed != 2} {
  error "expected whole-layer obstructions on M8 and M9, found $removed"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    regsub -all "\n\\s*LAYER [$layer getName] ;\n\\s*RECT\[^;\]*;" $obstructions {} obstructions
  }
}
set lef [string replace $lef {*}$section $obstructions]
set handle [open $out/dcu.lef w]
puts -nonewline $handle $lef
close $handle
file delete $out/dcu.lef.tmp

# Netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/dcu.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/dcu_pg.v

# Parasitics
# Only a detailed-routed database can be extracted. The kit's rules hold one
# RC corner, so the SPEF of each timing corner is the same extraction, linked
# under the corner's name.
set corners {slow typical fast}
foreach name [concat dcu [lmap corner $corners {expr {"dcu_$corner"}}]] {
  file delete -force $out/$name.spef
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "Parasitics: the database has no detailed routing, no SPEF written"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/dcu.spef
  foreach corner $corners {
    file link -hard $out/dcu_$corner.spef $out/dcu.spef
  }
  puts "Parasitics: $routed routed nets extracted to $out/dcu.spef, linked as dcu_{[join $corners ,]}.spef"
}
