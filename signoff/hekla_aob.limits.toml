kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# FUNCTIONAL CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# SCAN SHIFT CLOCK
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# TRANSACTION LAYER, WEST
[[timing.port]]
name = "tl_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# FABRIC STOP, EAST
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# CONFIGURATION RING, NORTH
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# one beat per cycle each way
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 52% starting utilization, 4:1
[[goal]]
figure = "die_area_um2"
max = 46241
