# Release 1.2: the slice with spare clusters, a base-layer ECO on the routed
# 1.0 slice. The function and RTL are release 1.0's.
include = ["signoff/mfa_slice.limits.toml", "signoff/mfa_slice.common.toml"]
design = "designs/mfa_slice.json"

[files]
synth = "build/mfa_slice/synth/mfa_slice.v"
def = "build/mfa_slice_eco2/final/mfa_slice_eco2.def"
gds = "build/mfa_slice_eco2/final/mfa_slice_eco2.gds"

# The routed 1.0 slice is the start. The slice routes on M2 to M6, so the
# kept layers M8 and M9 hold nothing at this level.
[frozen]
start = "build/mfa_slice/final/mfa_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9"]
except = ["spare_*"]
reason = "spare_cNN_* are the spare cells and tie cells of the clusters that release 1.2 adds; they drive nothing, and their flops are off the chains and the clock tree"

# Targets on the frozen figures, estimated from the specification's spare
# plan and a trial of the ECO stage before the sign-off runs: 30 clusters of
# 14 spares and 2 tie cells, nothing removed, moved or resized, and the 60 tie
# nets with the 111 nets that the router moved aside for them in the trial,
# with half as much again for the router's choices.
[[goal]]
figure = "cells_added"
max = 480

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
max = 250
