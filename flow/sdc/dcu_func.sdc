# Clarkston-DCU functional mode

set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/dcu_common.sdc

# Mode
# Functional mode: the test clock mux passes core_clk to every group
set_case_analysis 0 [get_ports test_mode]
# The tester holds scan_en low outside test
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/dcu_func_ports.sdc

# Reset
# core_rst_n is asynchronous here and reaches only the reset synchronizer,
# so we bound its wire to one period and drop the removal check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
