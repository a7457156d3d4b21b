# Clarkston-DCU scan capture mode

set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/dcu_common.sdc

# Mode
# Test mode: the test clock mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en stays live so that its paths to SE pins and clock gates are timed.
# The protocol switches scan_en only while scan_clk is held low, so every
# group sees the undelayed clock in capture, and we hold the stagger select
# low.
set_case_analysis 0 [get_pins u_clock*u_shift_and/Y]

source $sdc_dir/dcu_test_ports.sdc
