# Nets renamed apart from instances of the same name
#
# The clock tree hooks gave some buffers and their output nets one name,
# which Verilog does not allow in one module. Every views session renames
# those nets the same way after read_db, so the netlists, the SPEF and the
# timing sessions agree. The database on disk keeps the old names.

set views_renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr views_renamed
  }
}
