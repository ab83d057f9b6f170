# mfa_slice layout settings

source flow/lib/flow.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set top mfa_slice
set platform $::env(FLOW_PLATFORM)
set build_root $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Floorplan
set target_utilization 0.52
set core_margin 1.08
set macro_halo 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set track_period 2.16
set frozen_sites 1828
set frozen_rows 364

# Rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set routing_layers M2-M6
set pin_layer M5
set pin_corner_keepout 2.0
set clock_pin_gap 0.5

# Scan
set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(.*)$} {SDFHx\1_ASAP7_75t_\2}
}
set scan_enable scan_en
set scan_chains 16
set scan_max_length 400
# The slice holds no synchronizer, since rst_n comes registered from the
# top's reset pipeline, so no flop stays out of the chains or off their ends.
set scan_skip {}
set scan_no_end {}
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.60
