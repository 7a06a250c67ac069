# Puelo-L2PF, functional ECO 1 on release 1.0: the specification's limits, unchanged
kind = "block"
kit = "asap7"
cells = 164000                     # twice the planned 82,000, a ceiling

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # mesh on M8 and M9

[power.macro_mw]                   # per-macro power for the drop analysis
fakeregfile_128x64 = 1.1
fakeregfile_32x46 = 0.5
fakeregfile_64x64 = 0.7

# clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core side, west edge
[[timing.port]]
name = ["train_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["squash_*", "retire_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.480]

# L2 controller side, east edge
[[timing.port]]
name = ["l2req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# scan, south edge: 30% of the clock in either mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_train_pct"
min = 90

[[goal]]
figure = "bench_squash_cycles"
max = 3

[[goal]]
figure = "bench_restore_cycles"
max = 37

# outline at RTL freeze: 63% utilization gives a 242.46 x 124.47 um die
[[goal]]
figure = "die_area_um2"
max = 30179
