# Clarkston-DCU sign-off limits, taken from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times the functional peak, since static drop is linear in current

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

# Snoop channels, south
[[timing.port]]
name = "snp*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Cluster side, north
[[timing.port]]
name = ["fill_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Command processor, west
[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Scan, east
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port and mode, and every port's driver and load
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_snoop_rate_pct"       # snoop lookups per 100 cycles in the heap-rewrite burst
min = 99

[[goal]]
figure = "bench_inv_rate_pct"         # invalidations sent per 100 cycles in the same window
min = 99

[[goal]]
figure = "bench_inv_latency_cycles"   # snoop accepted to inv_valid, without contention
max = 8

[[goal]]
figure = "bench_tracker_entries"
min = 24
max = 48

[[goal]]
figure = "fill_rate_per_entry"        # fills per cycle against TRACKER_ENTRIES / 64
value = "bench_fill_rate_pct * 0.64 / bench_tracker_entries"
min = 0.97

# Outline, fixed at RTL freeze: die 154.440 x 233.280 um
[[goal]]
figure = "die_area_um2"
max = 36028

[[goal]]
figure = "die_aspect"                 # height over width, about 1.5:1
value = "die_height_um / die_width_um"
min = 1.4
max = 1.6
