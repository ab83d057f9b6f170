# Release 1.3: STATUS bit 5 credit_err and ID revision 03, a metal-only ECO
# on the routed 1.2 top from its spare cells, with the 1.2 slice
include = ["signoff/mfa_top.limits.toml", "signoff/mfa_top.common.toml"]
design = "build/mfa_top_eco3/src/design.json"
patience = 4

[vars]
slice_lef = "build/mfa_slice_eco2/views/mfa_slice.lef"
slice_slow = "build/mfa_slice_eco2/views/mfa_slice_SS.lib"
slice_typical = "build/mfa_slice_eco2/views/mfa_slice_TT.lib"
slice_fast = "build/mfa_slice_eco2/views/mfa_slice_FF.lib"
slice_gds = "build/mfa_slice_eco2/final/mfa_slice_eco2.gds"
layout = "build/mfa_top_eco3/final/mfa_top_eco3.def"

# The netlist of the RTL with both patches, so that equivalence proves the
# rewired layout against the new function
[files]
synth = "build/mfa_top_eco3/synth/mfa_top.v"
def = "$layout"
gds = "build/mfa_top_eco3/final/mfa_top_eco3.gds"

# The routed 1.2 top is the start. The fix only rewires cells on the metal
# layers, so every cell stays where it was; logic and the netlist change with
# the function.
[frozen]
start = "build/mfa_top_eco2/final/mfa_top_eco2.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
except = ["spare_c10_sdfhx1_0", "spare_c02_sdfhx1_0"]
reason = "spare_c10_sdfhx1_0 and spare_c02_sdfhx1_0 are the spare flops that hold credit_lost and credit_err (the ECO table's choice), so each joins a leaf net of the clk tree as a new sink; no tree cell or other sink changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Estimate before the sign-off runs: the ECO stage changes 57 nets (new nets
# of the fix, nets that gain a load, and tie nets that lose one), and the
# router rips up about as many neighbours again to fit them in; the goal
# leaves a third more.
[[goal]]
figure = "nets_rerouted"
max = 150
