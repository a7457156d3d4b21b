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

# Bump feed points on the M9 straps, printed by flow/power_sources.py from the
# floorplan database. The SRAMs add 4 mW each in the heap-rewrite burst.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
sources.VDD = [
  ["M9", 45.860, 44.000],
  ["M9", 45.860, 50.000],
  ["M9", 45.860, 56.000],
  ["M9", 95.860, 44.000],
  ["M9", 95.860, 50.000],
  ["M9", 95.860, 56.000],
  ["M9", 145.860, 44.000],
  ["M9", 145.860, 50.000],
  ["M9", 145.860, 56.000],
  ["M9", 45.860, 94.000],
  ["M9", 45.860, 100.000],
  ["M9", 45.860, 106.000],
  ["M9", 95.860, 94.000],
  ["M9", 95.860, 100.000],
  ["M9", 95.860, 106.000],
  ["M9", 145.860, 94.000],
  ["M9", 145.860, 100.000],
  ["M9", 145.860, 106.000],
  ["M9", 45.860, 144.000],
  ["M9", 45.860, 150.000],
  ["M9", 45.860, 156.000],
  ["M9", 95.860, 144.000],
  ["M9", 95.860, 150.000],
  ["M9", 95.860, 156.000],
  ["M9", 145.860, 144.000],
  ["M9", 145.860, 150.000],
  ["M9", 145.860, 156.000],
  ["M9", 45.860, 194.000],
  ["M9", 45.860, 200.000],
  ["M9", 45.860, 206.000],
  ["M9", 95.860, 194.000],
  ["M9", 95.860, 200.000],
  ["M9", 95.860, 206.000],
  ["M9", 145.860, 194.000],
  ["M9", 145.860, 200.000],
  ["M9", 145.860, 206.000],
]
sources.VSS = [
  ["M9", 17.660, 19.000],
  ["M9", 17.660, 25.000],
  ["M9", 17.660, 31.000],
  ["M9", 30.160, 19.000],
  ["M9", 30.160, 25.000],
  ["M9", 30.160, 31.000],
  ["M9", 67.660, 19.000],
  ["M9", 67.660, 25.000],
  ["M9", 67.660, 31.000],
  ["M9", 80.160, 19.000],
  ["M9", 80.160, 25.000],
  ["M9", 80.160, 31.000],
  ["M9", 117.660, 19.000],
  ["M9", 117.660, 25.000],
  ["M9", 117.660, 31.000],
  ["M9", 130.160, 19.000],
  ["M9", 130.160, 25.000],
  ["M9", 130.160, 31.000],
  ["M9", 17.660, 69.000],
  ["M9", 17.660, 75.000],
  ["M9", 17.660, 81.000],
  ["M9", 30.160, 69.000],
  ["M9", 30.160, 75.000],
  ["M9", 30.160, 81.000],
  ["M9", 67.660, 69.000],
  ["M9", 67.660, 75.000],
  ["M9", 67.660, 81.000],
  ["M9", 80.160, 69.000],
  ["M9", 80.160, 75.000],
  ["M9", 80.160, 81.000],
  ["M9", 117.660, 69.000],
  ["M9", 117.660, 75.000],
  ["M9", 117.660, 81.000],
  ["M9", 130.160, 69.000],
  ["M9", 130.160, 75.000],
  ["M9", 130.160, 81.000],
  ["M9", 17.660, 119.000],
  ["M9", 17.660, 125.000],
  ["M9", 17.660, 131.000],
  ["M9", 30.160, 119.000],
  ["M9", 30.160, 125.000],
  ["M9", 30.160, 131.000],
  ["M9", 67.660, 119.000],
  ["M9", 67.660, 125.000],
  ["M9", 67.660, 131.000],
  ["M9", 80.160, 119.000],
  ["M9", 80.160, 125.000],
  ["M9", 80.160, 131.000],
  ["M9", 117.660, 119.000],
  ["M9", 117.660, 125.000],
  ["M9", 117.660, 131.000],
  ["M9", 130.160, 119.000],
  ["M9", 130.160, 125.000],
  ["M9", 130.160, 131.000],
  ["M9", 17.660, 169.000],
  ["M9", 17.660, 175.000],
  ["M9", 17.660, 181.000],
  ["M9", 30.160, 169.000],
  ["M9", 30.160, 175.000],
  ["M9", 30.160, 181.000],
  ["M9", 67.660, 169.000],
  ["M9", 67.660, 175.000],
  ["M9", 67.660, 181.000],
  ["M9", 80.160, 169.000],
  ["M9", 80.160, 175.000],
  ["M9", 80.160, 181.000],
  ["M9", 117.660, 169.000],
  ["M9", 117.660, 175.000],
  ["M9", 117.660, 181.000],
  ["M9", 130.160, 169.000],
  ["M9", 130.160, 175.000],
  ["M9", 130.160, 181.000],
  ["M9", 17.660, 219.000],
  ["M9", 17.660, 225.000],
  ["M9", 17.660, 231.000],
  ["M9", 30.160, 219.000],
  ["M9", 30.160, 225.000],
  ["M9", 30.160, 231.000],
  ["M9", 67.660, 219.000],
  ["M9", 67.660, 225.000],
  ["M9", 67.660, 231.000],
  ["M9", 80.160, 219.000],
  ["M9", 80.160, 225.000],
  ["M9", 80.160, 231.000],
  ["M9", 117.660, 219.000],
  ["M9", 117.660, 225.000],
  ["M9", 117.660, 231.000],
  ["M9", 130.160, 219.000],
  ["M9", 130.160, 225.000],
  ["M9", 130.160, 231.000],
]
