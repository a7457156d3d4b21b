include = "signoff/dcu.limits.toml"
design = "design.json"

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

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through dcu_sync"
