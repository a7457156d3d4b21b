# Clarkston-DCU scan shift mode

set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/dcu_common.sdc

# Mode
# Test mode: the test clock mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en is high, which sends groups 1 to 3 through the delay lines
# and disables the SRAMs. It is held at what it drives, not at its port. With
# SE held at 1, OpenSTA finds true the condition of the ICG view's CLK to GCLK
# arc that passes only the falling edge, and drops the unconditional arc, so
# no register behind a clock gate would see a rising shift clock.
set_case_analysis 1 [get_pins u_clock*u_shift_and/Y]
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name == ce_in"]

# Stagger group clocks
# Groups 1 to 3 take scan_clk through their delay lines in shift. Each gets a
# clock of its own at its group mux, so that the scan ports are timed against
# the undelayed registers alone. The delay lines stay in the clocks' latency.
for {set group 1} {$group < 4} {incr group} {
  create_generated_clock -name scan_clk_g$group -source [get_ports scan_clk] -divide_by 1 \
    -combinational [get_pins u_clock.g_group\[$group\].u_group_mux/Y]
}
set_clock_uncertainty -setup 30 [get_clocks scan_clk_g*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_g*]

source $sdc_dir/dcu_test_ports.sdc

# scan_en
# scan_en changes only while scan_clk is held low, at least 3.0 ns after its
# last fall and at least 4.0 ns before the next rise, which is after the last
# edge of every delayed group (2.4 ns after the undelayed fall at SS; scan
# simulation, both ends of the window). So it is bounded like an asynchronous
# input: it must reach every SE pin of the flops and clock gates within those
# 4.0 ns, and its hold is cut, since against the port's 0 ns minimum it would
# ask for up to 2.3 ns at the delayed groups.
set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Scan flop data pins
# With scan_en high every scan flop loads SI, so we cut the D pins. The SDFH
# view checks D with no condition and would otherwise ask for up to 2.3 ns of
# hold between stagger groups. SI pins stay timed, and so does the setup of
# SE.
set scan_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -to $scan_data

# Clock gate enables
# scan_en drives the SE pin of every clock gate, and a gate with SE high
# passes the clock whatever ENA is, so ENA is not sampled in shift. Enables
# that come from another stagger group would otherwise ask for up to 2.3 ns
# of hold at SS.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set_false_path -to $gate_enables

# SRAM inputs other than the chip enable
# ce_in is held low above, so the macros ignore their address, write enable
# and data in shift. The bank queues that drive them sit in the band's
# groups, apart from the macros.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "direction == input && lib_pin_name != clk && lib_pin_name != ce_in"]
set_false_path -to $sram_inputs
