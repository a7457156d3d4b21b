# Shift power case, over the 300 shift pulses of the shift run

# dcu_sram holds every chip enable low in shift, so the SRAMs draw no access
# power; sign-off takes no macro_mw of zero, so they keep only their Liberty
# power at the simulated activity.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"

# Bump feed points on the M9 straps, printed by flow/power_sources.py from the
# floorplan database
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
