include = ["signoff/dcu.limits.toml", "signoff/dcu_power_$variant.toml"]
name = "dcu-$variant"
design = "design.json"

# The functional and the shift power cases are two variants of this level:
# signoff run signoff/dcu.toml -D variant=shift
[vars]
variant = "func"

[files]
synth = "build/flow/results/asap7/dcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dcu/base/6_final.odb"
gds = "build/flow/results/asap7/dcu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# Stagger group clocks of shift, generated from scan_clk at the group muxes
[[timing.clock]]
name = "scan_clk_g*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

[[mode]]
name = "func"
sdc = ["flow/sdc/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dcu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/dcu_capture.sdc"]

# Scan flops are swapped in after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH scan flops replace the DFFHQN flops after floorplan, and the chains, with their lockup latches and retiming flops, are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through dcu_sync"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the chain heads of stagger groups 1 to 3, where a chain crosses from one group's clock to the next"

[[allow]]
what = "constant_output"
names = ["cp_rsp_data[42]", "cp_rsp_data[43]", "cp_rsp_data[44]", "cp_rsp_data[45]", "cp_rsp_data[46]", "cp_rsp_data[47]", "cp_rsp_data[48]", "cp_rsp_data[49]", "cp_rsp_data[50]", "cp_rsp_data[51]", "cp_rsp_data[52]", "cp_rsp_data[53]", "cp_rsp_data[54]", "cp_rsp_data[55]"]
reason = "response bits 55:42 are zero in every response, as the command channel format in the interface specification gives them"

[[allow]]
what = "unread_input"
names = ["cp_req_data[42]", "cp_req_data[43]", "cp_req_data[44]", "cp_req_data[45]", "cp_req_data[46]", "cp_req_data[47]", "cp_req_data[48]", "cp_req_data[49]", "cp_req_data[50]", "cp_req_data[51]", "cp_req_data[52]", "cp_req_data[53]", "cp_req_data[54]", "cp_req_data[55]"]
reason = "request bits 55:42 carry nothing in any operation of the command channel format in the interface specification"
