# Port budgets against the undelayed scan_clk

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan ports and enable, east
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan -add_delay -max 1000 $scan_inputs
set_input_delay {*}$scan -add_delay -min 0 $scan_inputs
set_output_delay {*}$scan -add_delay -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -add_delay -min 0 [get_ports {scan_out[*]}]

# Every other port at 20% of the period
set other_in [get_ports {snp0_valid snp0_addr[*] snp1_valid snp1_addr[*] fill_valid fill_addr[*] fill_cluster[*]
                         inv_ready inv_ack[*] cp_req_valid cp_req_op[*] cp_req_data[*] cp_rsp_ready test_mode core_rst_n}]
set other_out [get_ports {snp0_ready snp1_ready fill_ready inv_valid inv_addr[*] inv_mask[*]
                          cp_req_ready cp_rsp_valid cp_rsp_data[*]}]
set_input_delay {*}$scan -add_delay -max 1000 $other_in
set_input_delay {*}$scan -add_delay -min 0 $other_in
set_output_delay {*}$scan -add_delay -max 1000 $other_out
set_output_delay {*}$scan -add_delay -min 0 $other_out
