# ZEVIO-TEX revision C1: the specification's limits for zevio_tex_revc1, a metal-only fix of revision C in the slot of zevio_tex; the same as those of zevio_tex
kind = "block"
kit = "asap7"
cells = 102000        # ceiling: twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 3.0     # static drop per rail

[routing]
top_layer = "M7"          # signals on M1 to M7
top_supply_layer = "M9"   # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.5 }   # texel bank, tile macro (estimates)

# gpu_clk is the only domain; scan shift runs it at 100 MHz
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "gpu_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional mode: north abuts the shader core, south goes through the L2 repeaters
[[timing.port]]
name = ["pkt_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["fill_*", "tld_*", "tfl_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan shift: half of the 10 ns shift period outside the block
[[timing.port]]
name = ["pkt_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["fill_*", "tld_*", "tfl_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained conflict-free fragment stream: one pixel pair accepted per cycle
[[goal]]
figure = "bench_pair_rate"
min = 1.0

# outline frozen at RTL freeze: 52% utilization in a 4:1 strip, die 276.102 x 72.36 um
[[goal]]
figure = "die_area_um2"
max = 19978.75
