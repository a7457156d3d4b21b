# Constraints that the flow reads for its own timing and repair

set sdc_dir $::env(DCU_SDC_DIR)
source $sdc_dir/dcu_common.sdc

# Modes
# test_mode and scan_en stay free, so that one session times the functional
# paths on core_clk and the capture and shift paths (SE, SI, clock gates) on
# scan_clk, and hold repair covers all three.
# We hold the stagger select low as in capture. Left live, scan_clk would
# reach groups 1 to 3 both directly and through the delay lines, and hold
# repair would pad every D path between groups.
set_case_analysis 0 [get_pins u_clock*u_shift_and/Y]

# core_clk and scan_clk meet only in the test clock mux, whose select is static
set_clock_groups -physically_exclusive -group core_clk -group scan_clk

source $sdc_dir/dcu_func_ports.sdc
source $sdc_dir/dcu_test_ports.sdc

# Test inputs
# scan_en, test_mode and scan_in are held still whenever core_clk runs, and
# sign-off's func mode holds the first two by case analysis, so all three are
# timed on scan_clk only.
set_false_path -from [get_ports {scan_en test_mode scan_in[*]}] -to [get_clocks core_clk]

# Reset
# On core_clk, core_rst_n gets the functional bound of one period and no
# removal check. On scan_clk it is an ordinary input, as in capture.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
# On core_clk the pin reaches only the RESETN pins of the three synchronizer
# stages in functional use. Its other paths run through the test-mode bypass
# in dcu_sync, which passes the pin only while test_mode is 1, and test_mode 1
# also makes the test clock mux pass scan_clk instead of core_clk, so those
# paths never launch and capture on core_clk. sign-off's func mode removes
# them by case analysis on test_mode. The endpoints are listed because a
# false path would outrank the bound on the synchronizer pins.
set reset_bypass_ends [concat [all_registers -data_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] \
  [all_outputs]]
set_false_path -setup -from [get_ports core_rst_n] -to $reset_bypass_ends
