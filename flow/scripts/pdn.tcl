# Power grid: rails on M1 and M2, straps on M5, M6 and M7, mesh on M8 and M9

# Supply nets
# global_connect passes over dont_touch instances, which would leave the
# clock structure of dcu_clock unpowered, so we lift the mark around it.
set held [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}
# The bumps of each rail stand 70.7 um apart on the block's array, and M8 and
# M9 have the sheet resistance of M7 in sign-off, so the mesh is nearly solid
# (60% of each layer) and every 16 um pad covers two or three straps of its net.
add_pdn_stripe -grid {core} -layer {M8} -width {1.8} -spacing {1.2} -pitch {6.0} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.8} -spacing {1.2} -pitch {6.0} -offset {1.0}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# pdngen packs V6 and V8 arrays tighter than the kit's via spacing rules
# allow, so those two connections get an explicit cut pitch.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Directory macros
# The fakeram supply pins run across the macro on M4, so M5 straps over each
# macro pick them up and join the core grid at M6. The straps stop short of
# the signal pin edge, which the halo keeps clear for pin access.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x128} \
  -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.35}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
