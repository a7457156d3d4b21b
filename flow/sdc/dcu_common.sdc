# Clocks, margins and port electrical settings common to every mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk scan_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk scan_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The directory macros have only a typical view, so they get twice the
# derate of the kit cells. Their own setup and hold times grow by the same
# 10%, so the check derate is above one for both.
set fakeram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $fakeram
set_timing_derate -late 1.10 -cell_delay $fakeram
set_timing_derate -early 1.10 -cell_check $fakeram
set_timing_derate -late 1.10 -cell_check $fakeram

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
