# Release 1.2: the top with spare clusters, a base-layer ECO on the routed 1.1
# top, with the 1.2 slice. The function and RTL are release 1.1's.
include = ["signoff/mfa_top.limits.toml", "signoff/mfa_top.common.toml"]
design = "build/mfa_top_eco1/src/design.json"
patience = 4

[vars]
slice_lef = "build/mfa_slice_eco2/views/mfa_slice.lef"
slice_slow = "build/mfa_slice_eco2/views/mfa_slice_SS.lib"
slice_typical = "build/mfa_slice_eco2/views/mfa_slice_TT.lib"
slice_fast = "build/mfa_slice_eco2/views/mfa_slice_FF.lib"
slice_gds = "build/mfa_slice_eco2/final/mfa_slice_eco2.gds"
layout = "build/mfa_top_eco2/final/mfa_top_eco2.def"

# The patched RTL's netlist of release 1.1
[files]
synth = "build/mfa_top_eco1/synth/mfa_top.v"
def = "$layout"
gds = "build/mfa_top_eco2/final/mfa_top_eco2.gds"

# The routed 1.1 top is the start.
[frozen]
start = "build/mfa_top_eco1/final/mfa_top_eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9"]
except = ["spare_*"]
reason = "spare_cNN_* are the spare cells and tie cells of the clusters that release 1.2 adds; they drive nothing, and the spare flops are off the chains and the clock tree"

# Targets on the frozen figures, estimated from the specification's spare
# plan and a trial of the ECO stage before the sign-off runs: 62 clusters of
# 15 spares and 2 tie cells, and 7 taps for the one cluster in a channel;
# nothing removed, moved or resized; the 124 tie nets with the 728 nets that
# the router moved aside for them in the trial, and half as much again for
# the router's choices.
[[goal]]
figure = "cells_added"
max = 1061

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
