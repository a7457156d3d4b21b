# Port budgets against core_clk

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Snoop channels, south
set snoop_in [get_ports {snp0_valid snp0_addr[*] snp1_valid snp1_addr[*]}]
set snoop_out [get_ports {snp0_ready snp1_ready}]
set_input_delay {*}$core -max 500 $snoop_in
set_input_delay {*}$core -min 0 $snoop_in
set_output_delay {*}$core -max 500 $snoop_out
set_output_delay {*}$core -min 0 $snoop_out

# Fills, invalidations and acknowledges, north
set cluster_in [get_ports {fill_valid fill_addr[*] fill_cluster[*] inv_ready inv_ack[*]}]
set cluster_out [get_ports {fill_ready inv_valid inv_addr[*] inv_mask[*]}]
set_input_delay {*}$core -max 450 $cluster_in
set_input_delay {*}$core -min 0 $cluster_in
set_output_delay {*}$core -max 450 $cluster_out
set_output_delay {*}$core -min 0 $cluster_out

# Command processor, west
set command_in [get_ports {cp_req_valid cp_req_op[*] cp_req_data[*] cp_rsp_ready}]
set command_out [get_ports {cp_req_ready cp_rsp_valid cp_rsp_data[*]}]
set_input_delay {*}$core -max 350 $command_in
set_input_delay {*}$core -min 0 $command_in
set_output_delay {*}$core -max 350 $command_out
set_output_delay {*}$core -min 0 $command_out

# Reset and the scan and test pins, east, at 20% of the period
set test_in [get_ports {core_rst_n scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max 200 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
