# Maasym-MCTF, level mctf (flat): the specification's limits.
# Targets at SS, 0.63 V, 100 C with OCV; hold also at FF.

kind = "block"
kit = "asap7"
cells = 50000           # the requirement: about 50,000 cells plus seven SRAMs

[limits]
ir_drop_pct = 3         # static drop per rail; the block is flat, so it takes the whole 3%

[timing]

# Scan shift at 100 MHz. Listed first: the first entry that matches binds.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional clock, 1.125 GHz; at-speed capture is timed in this mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Shift mode: every port, scan ports included, against the 10 ns clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# History links to and from the frame DMA, across the die. Listed ahead of the
# functional "*" entry, since the first entry that matches binds.
[[timing.port]]
name = "s_hist_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_hist_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Functional mode: pixel streams, reset and scan ports, adjacent neighbours.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"          # signals on M1 to M7
top_supply_layer = "M9"   # power on M8 and M9

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0   # one access per cycle
macro_mw.fakeram_256x64 = 2.0

# Throughput: output pixels per 1000 cycles at full load, printed by the bench's
# workload run as 'FIGURE out_px_per_kcycle N'. 0.4 pixels a cycle is one 2160p50 channel.
[[goal]]
figure = "bench_out_px_per_kcycle"
min = 400

# Outline, fixed at RTL freeze: a die near 2:1 sized for 54% starting utilization
# (302.83 x 154.44 um, 46,769 um2, from the frozen RTL), with one row pair of rounding.
[[goal]]
figure = "die_area_um2"
min = 46200
max = 47300
