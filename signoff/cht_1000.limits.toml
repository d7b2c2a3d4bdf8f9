# Teramo-CHT channel tracker, speed grade 1,000 MHz: limits from the specification
# The 880 MHz limits with the core clock at 1,000 MHz and the SRAM power scaled
# to it; every budget in ns, the uncertainty and the goals are those of 880 MHz.
kind = "block"
kit = "asap7"
cells = 96000                      # planned 48,000 placed instances; ceiling at twice that

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[power]
macro_mw.fakeram7_128x64 = 4.55    # 4 mW assumed at 880 MHz, scaled to 1,000 MHz

[routing]
top_layer = "M7"                   # signal layers M1 to M7; M8 and M9 carry power

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000                  # 1,000 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 9.09                   # 110 MHz configuration clock, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz shift on every clock
uncertainty_ns = [0.008, 0.035]

# West edge inputs
[[timing.port]]
name = ["bin_*", "guard_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.62]

# East edge outputs
[[timing.port]]
name = ["mat_*", "phasor_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# North edge register port, on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports: a share of the clock in either mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: one update every 256/G cycles
[[goal]]
figure = "update_slot_product"
value = "bench_update_interval_cycles * bench_tracked_bins"
max = 256

[[goal]]
figure = "bench_tracked_bins"
min = 32
max = 128

# Latency: fixed, at most 32 enabled cycles from decisions to matrix
[[goal]]
figure = "bench_max_latency_max_cycles"
max = 32

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# Outline at 54% utilization. Releases 2.0 to 2.3 place 10,568 um2 of cells,
# taps and six SRAMs (53.80% of a 19,644 um2 core, die 20,874 um2). The speed
# grade may place up to about 10% more (11,625 um2), which at 54% needs a core
# of 21,528 um2 and, with 2.16 um margins, a die of about 22,820 um2. The goal
# leaves about 1% for whole rows and sites; the same outline serves both grades.
[[goal]]
figure = "die_area_um2"
max = 23000
