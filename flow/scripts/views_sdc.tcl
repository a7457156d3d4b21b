# Constraints of one mode as the top reads them
#
# The mode files source the sign-off helper for their port budgets, which the
# top does not have, so we write them out again from a session at TT with
# every command resolved to plain objects and numbers.

set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(DCU_ROOT)
set out $::env(DCU_VIEWS)
set mode $::env(DCU_MODE)

foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *250407* $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(DCU_ODB)
source $root/flow/scripts/views_names.tcl

# Parasitics
set spef $out/dcu_typical.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  source $root/flow/scripts/layer_rc.tcl
  if {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global-route"
  } else {
    estimate_parasitics -placement
    set parasitics "placement"
  }
}

# With the tree built, each port budget counts from the clock pin of the
# register nearest the mean arrival, which the written file names with
# -reference_pin.
set ::clock_tree_built 1
read_sdc $root/flow/sdc/dcu_${mode}.sdc
file mkdir $out/sdc
write_sdc -no_timestamp $out/sdc/dcu_${mode}.sdc.tmp

set handle [open $out/sdc/dcu_${mode}.sdc.tmp]
set body [read $handle]
close $handle
set handle [open $out/sdc/dcu_${mode}.sdc w]
puts $handle "# dcu $mode mode, written by write_sdc from $::env(DCU_ODB)"
puts $handle "# at TT with $parasitics parasitics. Port budgets count from the -reference_pin register."
puts $handle "# Source: flow/sdc/dcu_${mode}.sdc"
puts -nonewline $handle $body
close $handle
file delete $out/sdc/dcu_${mode}.sdc.tmp
puts "SDC $mode: $out/sdc/dcu_${mode}.sdc, parasitics $parasitics"
