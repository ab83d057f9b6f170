# Lydney-MFA top level, 1 GHz speed grade: limits from the specification
# (the release 1.3 function and outline, clocked at 1 GHz)
kind = "block"
kit = "asap7"
# Twice the planned 41,000 cells, since synthesis settings alone move the
# count by half
cells = 82000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 1.0

# Core clock: 1 GHz in func and bist, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB clock: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "apb_pclk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets of the south-edge neighbours keep their share of the period,
# since they run at the same clock: 470, 530 and 590 ps of 1,176 ps, rounded up

# Descriptor lanes
[[timing.port]]
name = ["desc0_*", "desc1_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Eligibility vector: the scheduler is across the die, and that wire does not
# get faster with the clock, so its 640 ps stays
[[timing.port]]
name = ["elig_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# Credited unicast lanes
[[timing.port]]
name = ["ucast0_*", "ucast1_*", "ucast2_*", "ucast3_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Frame descriptor
[[timing.port]]
name = ["frame_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

# Buffer-free lanes
[[timing.port]]
name = ["free0_*", "free1_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

# APB, timed against apb_pclk
[[timing.port]]
name = ["apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Scan data, timed against the shift clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Neighbours' drivers and loads, every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput, latency and BIST length from the testbench's FIGURE lines
[[goal]]
figure = "bench_arrivals_per_cycle"
min = 2.0

[[goal]]
figure = "bench_copies_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_elig_to_copy_cycles"
max = 10

[[goal]]
figure = "bench_max_bist_cycles"
max = 12000

# Outline of the 850 MHz design: 451.872 x 268.650 um
[[goal]]
figure = "die_area_um2"
max = 121396
