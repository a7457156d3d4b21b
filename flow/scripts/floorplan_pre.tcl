# The delay lines of dcu_clock stay as instantiated

# They set the shift stagger, so buffer removal, repair and sizing must leave
# the delay cells and the nets between them alone. The muxes around them stay
# free: a dont_touch cell on scan_en or test_mode would stop the resizer from
# buffering those nets (RSZ-3006).
set delay_cells [get_cells -filter "ref_name =~ HB4xp67_ASAP7_75t_*" u_clock*]
if {[llength $delay_cells] == 0} {
  utl::error FLW 910 "No delay cells found in u_clock."
}
set delay_nets [get_nets -of_objects [get_pins -of_objects $delay_cells -filter "direction == output"]]
set_dont_touch $delay_cells
set_dont_touch $delay_nets
puts "Held [llength $delay_cells] delay cells and [llength $delay_nets] delay-line nets."
