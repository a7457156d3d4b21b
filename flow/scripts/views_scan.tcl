# Scan chains of the final database as a DEF SCANCHAINS section
#
# Our own stitching leaves the database without scan chains, so the chains
# come from the chain file as a SCANCHAINS section, which OpenROAD's DEF
# reader loads into the database. The reader fails on any instance or pin
# that the database lacks. write_def then writes the section back out.

set out $::env(DCU_VIEWS)
read_db $::env(DCU_ODB)
set block [ord::get_db_block]

set held [llength [[$block getDft] getScanChains]]
if {$held > 0} {
  puts "Scan chains: the database holds $held chains of its own, written as they are"
} else {
  read_def -incremental $::env(DCU_SCAN_SECTION)
  puts "Scan chains: [llength [[$block getDft] getScanChains]] chains read from $::env(DCU_SCAN_SECTION)"
}

# The whole DEF is written and only its header and SCANCHAINS section kept.
write_def $out/dcu_full.def.tmp
set handle [open $out/dcu_full.def.tmp]
set def [read $handle]
close $handle
file delete $out/dcu_full.def.tmp
if {![regexp {^(.*?\nUNITS[^\n]*\n)} $def -> header]} {
  error "write_def gave no DEF header"
}
if {![regexp {\nSCANCHAINS (\d+) ;.*?\nEND SCANCHAINS\n} $def section count]} {
  error "write_def wrote no SCANCHAINS section"
}

set handle [open $out/dcu_scan.def w]
puts -nonewline $handle $header
puts -nonewline $handle [string trimleft $section "\n"]
puts $handle "END DESIGN"
close $handle
puts "Scan DEF: $count chains written to $out/dcu_scan.def"
