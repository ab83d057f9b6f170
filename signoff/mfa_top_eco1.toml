# Release 1.1: the top after the UCAST_CREDITS ECO on the routed 1.0 top
include = ["signoff/mfa_top.limits.toml", "signoff/mfa_top.common.toml"]
design = "build/mfa_top_eco1/src/design.json"
patience = 4

[vars]
slice_lef = "build/mfa_slice/views/mfa_slice.lef"
slice_slow = "build/mfa_slice/views/mfa_slice_SS.lib"
slice_typical = "build/mfa_slice/views/mfa_slice_TT.lib"
slice_fast = "build/mfa_slice/views/mfa_slice_FF.lib"
slice_gds = "build/mfa_slice/final/mfa_slice.gds"
layout = "build/mfa_top_eco1/final/mfa_top_eco1.def"

# The patched RTL's netlist
[files]
synth = "build/mfa_top_eco1/synth/mfa_top.v"
def = "$layout"
gds = "build/mfa_top_eco1/final/mfa_top_eco1.gds"

# The routed 1.0 top is the start. Logic and netlist change with the
# function, and M2 to M7 take the new routes, so those are not kept.
[frozen]
start = "build/mfa_top/final/mfa_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# Cells of the old read-data and error cones of the register file, which the
# ECO sweeps once the registers' data pins take the new cones; the list is the
# sweep's own (patch/removed.txt of the ECO stage).
except = [
  "_045222_", "_045226_", "_045272_", "_045277_", "_045278_", "_045279_", "_045280_", "_045281_", "_045282_",
  "_045285_", "_045286_", "_045289_", "_045290_", "_045292_", "_045294_", "_045295_", "_045296_", "_045297_",
  "_045344_", "_045345_", "_045346_", "_045348_", "_045349_", "_045350_", "_045351_", "_045352_", "_045353_",
  "_045354_", "_045355_", "_045356_", "_045357_", "_045358_", "_045359_", "_045360_", "_045361_", "_045362_",
  "_045363_", "_045364_", "_045365_", "_045366_", "_045367_", "_045368_", "_045369_", "_045370_", "_045371_",
  "_045372_", "_045373_", "_045374_", "_045375_", "_045376_", "_045377_", "_045378_", "_045379_", "_045380_",
  "_045381_", "_045382_", "_045383_", "_045384_", "_045385_", "_045386_", "_045387_", "_045388_", "_045389_",
  "_045390_", "_045391_", "_045392_", "_045393_", "_045394_", "_045395_", "_045396_", "_045397_", "_045398_",
  "_045399_", "_045400_", "_045401_", "_045402_", "_045403_", "_045404_", "_045405_", "_045406_", "_045407_",
  "_045408_", "_045409_", "_045410_", "_045411_", "_045412_", "_045413_", "_045414_", "_045415_", "_045416_",
  "_045417_", "_045418_", "_045419_", "_045420_", "_045421_", "_045422_", "_045423_", "_045424_", "_045425_",
  "_045426_", "_045470_", "_045471_", "_045472_", "_045473_", "_045474_", "_045475_", "_045476_", "_045477_",
  "_045478_", "_045479_", "_045480_", "_045481_", "_045482_", "_045483_", "_045484_", "_045485_", "_045486_",
  "_045487_", "_045488_", "_045489_", "_045490_", "_045491_", "_045492_", "_045493_", "_045494_", "_045495_",
  "_045496_", "_045497_", "_045498_", "_045499_", "_045500_", "_045501_", "_045502_", "_045503_", "_045504_",
  "_045505_", "_045506_", "_045507_", "_045508_", "_045509_", "_045510_", "_045511_", "_045512_", "_045513_",
  "_045514_", "_045515_", "_045516_", "_045517_", "_071222_", "_071223_", "_071224_", "_071225_", "_071226_",
  "_071227_", "_071228_", "_071229_", "rebuffer10885", "rebuffer10887", "rebuffer10888", "rebuffer12257",
  "rebuffer12258", "rebuffer32766", "rebuffer32767", "rebuffer32896"
]
reason = "the old cones of u_registers.response_data and response_error drive nothing after the ECO and are removed"

# Targets on the frozen figures, estimated ahead of the sign-off runs: 255
# cells in the new cones and 210 in the old ones (scripts/eco_cones.py on the
# synthesized netlists of 1.1 and 1.0), repair of the new path of about
# 310 um from the south strip to the west strip's foot at up to 60% of the new
# cells, no start cell moved or resized, and for the nets rerouted the nets of
# both cones and their leaves (about 800), doubled for the router's rip-up of
# neighbouring nets, which a trial of the ECO showed.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 230

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1700
