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
