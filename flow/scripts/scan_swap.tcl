# Scan insertion, first step: every DFFHQN flop becomes its SDFH twin

# scan_replace crashes on asap7, so we swap by hand. A new instance takes the
# old one's nets and, once the old one is gone, its name, so registers keep
# the names that equivalence and the chain file use. SE goes to scan_en now
# and SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$old_master getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set new_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$new_master eq "NULL"} {
    utl::error FLW 920 "No SDFHx${size}_ASAP7_75t_$flavour for $name."
  }
  set scan [odb::dbInst_create $block $new_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Report what stays out of the chains
set plain [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DLL|DHL)} $name]} {
    dict incr plain $name
  }
}
puts "Scan swap: $swapped flops now SDFH."
dict for {name count} $plain {
  puts "Scan swap: $count $name kept out of the chains."
}
