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
# floorplan database: one array of 50 um pitch, VDD and VSS alternating
sources.VDD = [
  ["M9", 24.160, 10.640],
  ["M9", 24.160, 16.640],
  ["M9", 24.160, 22.640],
  ["M9", 30.160, 10.640],
  ["M9", 30.160, 16.640],
  ["M9", 30.160, 22.640],
  ["M9", 120.160, 10.640],
  ["M9", 120.160, 16.640],
  ["M9", 120.160, 22.640],
  ["M9", 126.160, 10.640],
  ["M9", 126.160, 16.640],
  ["M9", 126.160, 22.640],
  ["M9", 132.160, 10.640],
  ["M9", 132.160, 16.640],
  ["M9", 132.160, 22.640],
  ["M9", 72.160, 60.640],
  ["M9", 72.160, 66.640],
  ["M9", 72.160, 72.640],
  ["M9", 78.160, 60.640],
  ["M9", 78.160, 66.640],
  ["M9", 78.160, 72.640],
  ["M9", 84.160, 60.640],
  ["M9", 84.160, 66.640],
  ["M9", 84.160, 72.640],
  ["M9", 24.160, 110.640],
  ["M9", 24.160, 116.640],
  ["M9", 24.160, 122.640],
  ["M9", 30.160, 110.640],
  ["M9", 30.160, 116.640],
  ["M9", 30.160, 122.640],
  ["M9", 120.160, 110.640],
  ["M9", 120.160, 116.640],
  ["M9", 120.160, 122.640],
  ["M9", 126.160, 110.640],
  ["M9", 126.160, 116.640],
  ["M9", 126.160, 122.640],
  ["M9", 132.160, 110.640],
  ["M9", 132.160, 116.640],
  ["M9", 132.160, 122.640],
  ["M9", 72.160, 160.640],
  ["M9", 72.160, 166.640],
  ["M9", 72.160, 172.640],
  ["M9", 78.160, 160.640],
  ["M9", 78.160, 166.640],
  ["M9", 78.160, 172.640],
  ["M9", 84.160, 160.640],
  ["M9", 84.160, 166.640],
  ["M9", 84.160, 172.640],
  ["M9", 24.160, 210.640],
  ["M9", 24.160, 216.640],
  ["M9", 24.160, 222.640],
  ["M9", 30.160, 210.640],
  ["M9", 30.160, 216.640],
  ["M9", 30.160, 222.640],
  ["M9", 120.160, 210.640],
  ["M9", 120.160, 216.640],
  ["M9", 120.160, 222.640],
  ["M9", 126.160, 210.640],
  ["M9", 126.160, 216.640],
  ["M9", 126.160, 222.640],
  ["M9", 132.160, 210.640],
  ["M9", 132.160, 216.640],
  ["M9", 132.160, 222.640],
]
sources.VSS = [
  ["M9", 75.160, 10.640],
  ["M9", 75.160, 16.640],
  ["M9", 75.160, 22.640],
  ["M9", 81.160, 10.640],
  ["M9", 81.160, 16.640],
  ["M9", 81.160, 22.640],
  ["M9", 21.160, 60.640],
  ["M9", 21.160, 66.640],
  ["M9", 21.160, 72.640],
  ["M9", 27.160, 60.640],
  ["M9", 27.160, 66.640],
  ["M9", 27.160, 72.640],
  ["M9", 33.160, 60.640],
  ["M9", 33.160, 66.640],
  ["M9", 33.160, 72.640],
  ["M9", 123.160, 60.640],
  ["M9", 123.160, 66.640],
  ["M9", 123.160, 72.640],
  ["M9", 129.160, 60.640],
  ["M9", 129.160, 66.640],
  ["M9", 129.160, 72.640],
  ["M9", 135.160, 60.640],
  ["M9", 135.160, 66.640],
  ["M9", 135.160, 72.640],
  ["M9", 75.160, 110.640],
  ["M9", 75.160, 116.640],
  ["M9", 75.160, 122.640],
  ["M9", 81.160, 110.640],
  ["M9", 81.160, 116.640],
  ["M9", 81.160, 122.640],
  ["M9", 21.160, 160.640],
  ["M9", 21.160, 166.640],
  ["M9", 21.160, 172.640],
  ["M9", 27.160, 160.640],
  ["M9", 27.160, 166.640],
  ["M9", 27.160, 172.640],
  ["M9", 33.160, 160.640],
  ["M9", 33.160, 166.640],
  ["M9", 33.160, 172.640],
  ["M9", 123.160, 160.640],
  ["M9", 123.160, 166.640],
  ["M9", 123.160, 172.640],
  ["M9", 129.160, 160.640],
  ["M9", 129.160, 166.640],
  ["M9", 129.160, 172.640],
  ["M9", 135.160, 160.640],
  ["M9", 135.160, 166.640],
  ["M9", 135.160, 172.640],
  ["M9", 75.160, 210.640],
  ["M9", 75.160, 216.640],
  ["M9", 75.160, 222.640],
  ["M9", 81.160, 210.640],
  ["M9", 81.160, 216.640],
  ["M9", 81.160, 222.640],
]
