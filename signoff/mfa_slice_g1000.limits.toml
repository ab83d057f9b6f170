# Lydney-MFA slice partition, 1 GHz speed grade: limits from the specification
# (the release 1.3 function and outline, clocked at 1 GHz)
kind = "block"
kit = "asap7"
# Twice the planned 24,000 cells, since synthesis settings alone move the
# count by half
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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power scaled with the clock from 2.0 and 1.2 mW at 850 MHz, rounded up
[power]
macro_mw = { fakeram_256x64 = 2.36, fakeram7_256x32 = 1.42, fakeram7_256x34 = 1.42 }

# Outline of the 850 MHz design: 100.872 x 100.440 um
[[goal]]
figure = "die_area_um2"
max = 10132
