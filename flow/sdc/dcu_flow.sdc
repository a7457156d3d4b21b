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
