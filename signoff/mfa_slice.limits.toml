# Lydney-MFA slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Core clock: 850 MHz in func and bist, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2, fakeram7_256x34 = 1.2 }

# Outline fixed at RTL freeze: 100.872 x 100.440 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10132
