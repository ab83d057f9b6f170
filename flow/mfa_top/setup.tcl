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
# 1,024 nets in the placed top. M2, M4 and M6 give 26, 21 and 16 tracks a
# micron. A third of M2 (the cells take the rest), M6 less 10% for its
# straps and the router's reserve leave 33 a micron, and with 40% of those
# kept for the strip's own wiring, 20 a micron carry the crossing nets:
# 1,024 / 20 = 51 um. The centre merge node between columns 2 and 3 adds its
# own wiring on the same tracks, so the strip is 56 um (207 rows).
set south_strip 56.0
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

# A detailed route still open after 40 minutes is not converging.
set route_time_limit 2400

# Global-route reserve by layer. The placer looks at the routes with more
# reserve than the router keeps, so that it leaves room for the clock tree
# and the hold buffers to come. A trial route of the top at the placer's
# reserve, 243 gcell edges over, still closed in detailed routing with no
# marker, and with any reserve left the router ended one or two single
# tracks over in the south strip, so the router keeps none.
set place_adjustments {M2 0.2 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
set route_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# Clock tree
# The slices' registers sit their views' clock latency behind the clock pin.
# Buffers of the delay cell, at most delay_most a column, line them up with
# the top's registers.
set clock_max_skew 40
set clock_max_slew 60
set delay_buffer BUFx4_ASAP7_75t_R
set delay_most 8
set hold_margin 15

# Slice port budgets
# Repair holds the top's side of every slice pin to its late budget less a
# margin, and of every pin within reach of its early budget to that budget
# less a margin. Extraction after detailed routing read slice outputs up to
# 11 ps later than the global routes did. With late targets only on pins
# within 30 ps of their budget, hold buffers on the inputs pushed
# elig_vector[30] 79 ps past its budget.
set budget_late_margin 20
set budget_early_margin 5
set budget_late_reach 1000
set budget_early_reach 15
# Cell delays at the slow corner are 1.7 to 2 times those at the fast one; the
# hold targets take the lower ratio 1.5 so that they ask a little more.
set budget_delay_ratio 1.5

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

# Routing demand over capacity that the placer's swelling of cells aims at,
# below the tool's 1.0 so that some room is left for the tree and the hold
# buffers still to come
set place_route_demand 0.85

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
# strap under its 16 um pad. VDD bumps stand on the VDD straps at x = 24 + 50i,
# y = 25 + 50j, and VSS bumps 12.5 um east and 25 um north of them, each over
# a strap of its rail.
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

# Standard cells, taps and fill left out
proc top_cell_count {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr cells
    }
  }
  return $cells
}
