# mfa_top layout settings

source flow/lib/flow.tcl
source flow/lib/scan.tcl

set top mfa_top
set platform $::env(FLOW_PLATFORM)
set build_root $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Floorplan
# The outline follows from the slice's size: a south strip, a west strip, and
# two rows of four slices with channels between them. Slice origins and the
# die sit on 0.432 um steps in x, which hold both the 0.054 um site and the
# 0.048 um M5 pitch of the slice pins, and on rows in y.
#
# The slices block M2 to M6 and M7 runs north, so every net between columns
# crosses the cut between columns 1 and 2 on the strip's horizontal tracks,
# about 900 nets. M2, M4 and M6 give 26, 21 and 16 tracks a micron. A third
# of M2 (the cells take the rest), M6 less 10% for its straps and the
# router's 25% reserve leave 33 a micron, and with 40% of those kept for the
# strip's own wiring, 20 a micron carry the crossing nets: 900 / 20 = 45 um,
# so the strip is 48 um (178 rows).
set south_strip 48.0
set west_strip 16.0
set channel 10.0
set die_margin 2.0
set site asap7sc7p5t
set row_height 0.27
set x_step 0.432
set slice_halo {1.0 0.54}

# The west strip's units sit in its foot, 40 um tall, and in the south
# strip's corner below it, up to 40 um east of the west strip.
set west_fence_height 40.0
set west_fence_reach 40.0

# Rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set south_layer M5
set west_layer M4
set pin_margin 2.0
set centre_gap 0.48

# Routing
set routing_layers M2-M7
set clock_layers M4-M7

# Global-route reserve by layer. M2 keeps more for the cells' pins; the
# upper layers run long nets over the strip and the slices, where the
# router has little to add.
set route_adjustments {M2 0.2 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# Scan
set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(.*)$} {SDFHx\1_ASAP7_75t_\2}
}
set scan_enable scan_en
set scan_chains 36
set scan_max_length 400
set scan_skip {}
set scan_no_end {*.meta$*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.60

# The far row's port cells are moved 3 um below the top of the south strip,
# under their pins, where a port net has at most four of them.
set port_row_depth 3.0
set port_row_fanout 4

# Repair
# A far-row net crosses the near slice, about 110 um with no rows under it,
# so the length limit for repair lies well above that.
set max_wire_length 250

# Power
# Each rail has a bump every 50 um both ways, modelled as points along the M9
# strap under its 16 um pad. VDD bumps stand at 25 + 50i, 25 + 50j, and VSS
# bumps 12.5 um west and 25 um north of them, each over a strap of its rail.
# Bumps past the north edge feed the straps' ends.
set mesh_pitch 25.0
set mesh_width 2.0
set bump_pitch 50.0
set pad_size 16.0
set feed_step 4.0
set supply_v 0.70
set slice_power_w 0.025
set logic_power_w 0.020

# Wire estimates: the platform's values, and the extraction rules' for the
# mesh layers, which the platform leaves at no resistance.
proc set_wire_estimates {} {
  global platform routing_layers clock_layers
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $routing_layers -clock $clock_layers
}
