# Hendaye-TCD two-lane sign-off limits, from the specification

kind = "block"
kit = "asap7"

# The requirements' estimate for the two-lane block is 50,000 placed cells;
# this ceiling is twice that
cells = 100000

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Scan shift clock, 200 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Cluster request and L1 ports
[[timing.port]]
name = ["req_*", "l1_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# Core reset, held to the tightest core-clock budget
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.364]

# Passing bus
[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Tester ports
[[timing.port]]
name = ["tst*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# AXI4-Lite, against aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.818]
output_ns = [0.0, 0.818]

# Every port in scan shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% per rail at 1.25 times peak-load power is 2.4% at peak load, since static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Peak-load window of the sustained workload run
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Macro power when accessed every cycle
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# Each lane finishes a 64-vertex, 124-triangle cluster every 130 cycles, with both lanes busy
[[goal]]
figure = "bench_cluster_cycles"
min = 124
max = 130
