# Abstract, netlists and parasitics of the final database

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(DCU_VIEWS)
read_db $::env(DCU_ODB)
set block [ord::get_db_block]

# Abstract
# Every layer that the block uses, M8 and M9 included, becomes one whole-layer
# obstruction, so the top routes nothing across the block. The supplies come
# out as M9 pins on the block's own straps, which the top joins.
write_abstract_lef -bloat_occupied_layers $out/dcu.lef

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
# RC corner, so one SPEF serves every timing corner.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "Parasitics: the database has no detailed routing, no SPEF written"
  file delete -force $out/dcu.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/dcu.spef
  puts "Parasitics: $routed routed nets extracted to $out/dcu.spef"
}
