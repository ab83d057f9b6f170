# mfa_slice floorplan: outline, SRAMs, rows and taps, pins, scan flops

source flow/mfa_slice_r14/setup.tcl
set stage $build_root/floorplan
file mkdir $stage
file delete $stage/figures.txt

flow_read_netlist $::env(FLOW_NETLIST) $top
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# SRAMs by kit macro
set residue [flow_instances_of fakeram_256x64]
set queue_state [flow_instances_of fakeram7_256x32]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flow_instances_of fakeram7_256x34]]
if {[llength $residue] != 1 || [llength $queue_state] != 1 || [llength $banks] != 2} {
  error "floorplan: expected one residue, one queue-state and two frame-bank SRAMs"
}
set residue [lindex $residue 0]
set queue_state [lindex $queue_state 0]
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [flow_microns [$master getWidth]] [flow_microns [$master getHeight]]]
}
lassign [macro_size $residue] residue_width macro_height
lassign [macro_size $queue_state] queue_width
lassign [macro_size [lindex $banks 0]] bank_width

# Core size
# The scan swap comes later in this stage, so the cell area counts each flop
# at the size of its scan twin. The SRAM stacks stand in the north corners, so
# they and their halos block the area below, and only their inner and lower
# sides carry a halo.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  foreach {pattern replacement} $scan_twins {
    if {[regexp $pattern $name]} {
      set master [[ord::get_db] findMaster [regsub $pattern $name $replacement]]
    }
  }
  set cell_area [expr {$cell_area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
}
set blocked [expr {
  ($residue_width + $macro_halo) * $macro_height
  + ($queue_width + $macro_halo) * ($macro_height + $macro_halo)
  + ($bank_width + $macro_halo) * (2 * $macro_height + $macro_halo)}]
set side [expr {sqrt($cell_area / $target_utilization + $blocked)}]

# Rows: the core's north edge lies on a multiple of 2.16 um, where the rows
# (0.27 um) meet the M4 tracks (0.048 um), so that SRAMs flush with it have
# their pins on track.
#
# The outline was frozen with the RTL at 1,828 sites by 364 rows. The side
# that the netlist asks for is reported against it, and a netlist that would
# need more than 2% more core stops the flow.
set sites $frozen_sites
set rows $frozen_rows
set frozen_side [expr {$sites * $site_width}]
flow_figure $stage asked_side_um [format %.3f $side]
if {$side > 1.01 * $frozen_side} {
  error "floorplan: the netlist asks for a core of [format %.3f $side] um, over the frozen [format %.3f $frozen_side] um"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# SRAM placement
# Residue and queue state stand on the west edge, mirrored so that their pins
# face east into the bitmap update logic. The frame banks stand on the east
# edge unturned, pins facing west to the reference-count engine.
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
# The lower SRAM of each stack stands two M4 tracks below the upper one. Both
# SRAMs' obstructions cover M4 to their edges, and wide metal needs 72 nm of
# spacing.
set stack_gap 0.096
set upper_y [expr {$core_y1 - $macro_height}]
set lower_y [expr {$core_y1 - 2 * $macro_height - $stack_gap}]
set bank_x [expr {$core_x1 - $bank_width}]
place_sram $residue $core_margin $upper_y MY
place_sram $queue_state $core_margin $lower_y MY
place_sram [lindex $banks 0] $bank_x $upper_y R0
place_sram [lindex $banks 1] $bank_x $lower_y R0

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# All signal pins share the south edge in the order of the slice port list,
# west to east, with the clock at the centre.
set port_order {
  rst_n slice_id*
  arr_valid arr_ready arr_data*
  elig_valid elig_vector*
  copy0_valid copy0_ready copy0_data*
  copy1_valid copy1_ready copy1_data*
  frm_valid frm_ready frm_data*
  free_valid free_ready free_data*
  cfg_sweep_interval* cfg_idle_limit* cfg_drain
  dbg_req_valid dbg_req_queue* dbg_rsp_valid dbg_rsp_state* dbg_rsp_residue* dbg_idle dbg_init_busy
  bist_active bist_valid bist_write bist_addr* bist_pattern* bist_clear bist_fail*
  scan_en scan_mode scan_in* scan_out*
}
set ports [pins_in_order $port_order]
if {[llength $ports] + 1 != [llength [[ord::get_db_block] getBTerms]]} {
  error "floorplan: the port order leaves out [expr {[llength [[ord::get_db_block] getBTerms]] - [llength $ports] - 1}] ports"
}
pins_place_south $ports $pin_layer $pin_corner_keepout [expr {$die_x1 - $pin_corner_keepout}] \
  clk [expr {$die_x1 / 2}] $clock_pin_gap

# Scan flops
lassign [scan_swap $scan_twins $scan_enable $scan_skip] swapped kept
puts "scan swap: $swapped flops, [llength $kept] kept"

# Figures
set cell_area [flow_cell_area]
set row_area [flow_row_area]
flow_figure $stage core_width_um [format %.3f $core_width]
flow_figure $stage core_height_um [format %.3f $core_height]
flow_figure $stage die_width_um [format %.3f $die_x1]
flow_figure $stage die_height_um [format %.3f $die_y1]
flow_figure $stage cell_area_um2 [format %.1f $cell_area]
flow_figure $stage row_area_um2 [format %.1f $row_area]
flow_figure $stage utilization_pct [format %.2f [expr {100 * $cell_area / $row_area}]]
flow_figure $stage scan_flops $swapped
flow_figure $stage unswapped_flops [llength $kept]

flow_save_stage $stage $top
