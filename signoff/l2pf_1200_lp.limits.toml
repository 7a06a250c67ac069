# Puelo-L2PF, 1.2 GHz grade with its power recovered: the grade's limits, and its power at least 5% lower
# Port budgets keep their share of the period (x 833/952); the register files' power scales with the clock.
kind = "block"
kit = "asap7"
cells = 164000                     # twice the planned 82,000, a ceiling

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # mesh on M8 and M9

[power.macro_mw]                   # per-macro power for the drop analysis, x 1.2/1.05
fakeregfile_128x64 = 1.26
fakeregfile_32x46 = 0.58
fakeregfile_64x64 = 0.80

# clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["squash_*", "retire_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]

# L2 controller side, east edge
[[timing.port]]
name = ["l2req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3325]
output_ns = [0.0, 0.3325]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3675]
output_ns = [0.0, 0.3675]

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

# throughput and latency, from the bench's FIGURE lines, in cycles as release 1.1
[[goal]]
figure = "bench_train_pct"
min = 90

[[goal]]
figure = "bench_squash_cycles"
max = 3

[[goal]]
figure = "bench_restore_cycles"
max = 37

# the outline and pins of release 1.0, so that the grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 30179

# power on the sustained training workload at 833 ps, at least 5% below the grade's 70.7 mW
[[goal]]
figure = "power_mw"
max = 67.0
