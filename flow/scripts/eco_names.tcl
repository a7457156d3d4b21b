# Net names
# A Verilog netlist cannot hold a net and an instance of one name, and the
# tree step names its balance and split buffers after their output nets.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from instances of the same name"
