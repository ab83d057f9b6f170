# mfa_top floorplan: outline, slices, rows and taps, pins, scan flops

source flow/mfa_top_r14/setup.tcl
set stage $build_root/floorplan
file mkdir $stage
file delete $stage/figures.txt

flow_read_netlist $::env(FLOW_NETLIST) $top
read_sdc $::env(FLOW_SDC)

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Slices, numbered as in their instance names
set slices [flow_instances_of mfa_slice]
if {[llength $slices] != 8} {
  error "floorplan: expected 8 slices, found [llength $slices]"
}
set numbered {}
foreach inst $slices {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    error "floorplan: no slice number in [$inst getName]"
  }
  dict set numbered $number $inst
}
set master [[lindex $slices 0] getMaster]
set slice_width [flow_microns [$master getWidth]]
set slice_height [flow_microns [$master getHeight]]

# Outline
set column_pitch [snap [expr {$slice_width + $channel}] $x_step]
set row_pitch [snap [expr {$slice_height + $channel}] $row_height]
set first_x [snap $west_strip $x_step]
set first_y [snap $south_strip $row_height]
set die_x1 [snap [expr {$first_x + 3 * $column_pitch + $slice_width + $die_margin}] $x_step]
set die_y1 [snap [expr {$first_y + $row_pitch + $slice_height + $die_margin}] $row_height]
set core_margin_y [expr {2 * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $x_step $core_margin_y [expr {$die_x1 - $x_step}] [expr {$die_y1 - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_wire_estimates

# Slice placement
# Slice s stands in column s mod 4, in the near row for s below 4 and in the
# far row above it, all in R0 with their pins facing south. A column's two
# slices share its node of the merge trees.
dict for {number inst} $numbered {
  set column [expr {$number % 4}]
  set row [expr {$number / 4}]
  set x [expr {$first_x + $column * $column_pitch}]
  set y [expr {$first_y + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Scan flops
# The swap makes new instances, so it comes before the strip's group, which
# would otherwise lose every swapped flop.
lassign [scan_swap $scan_twins $scan_enable $scan_skip] swapped kept
puts "scan swap: $swapped flops, [llength $kept] kept"

# West strip
# APB slave, register file and BIST controller are fenced into the foot of
# the west strip and the corner of the south strip below it. The register
# file's debug and configuration buses run to the column controls in the
# south strip, and fenced up the strip alone they all crossed its 16 um foot,
# where the scan ports' nets come down too. The placer treats a region as a
# fence for all other cells too, so the rest of the south strip, whose units
# are drawn there by their ports and slices anyway, has none.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc make_strip {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { flow_dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  flow_figure $::stage ${name}_cells $members
}
set core_x0 [flow_microns [$core xMin]]
set core_y1 [flow_microns [$core yMax]]
set core_y0 [flow_microns [$core yMin]]
set west_foot [list $core_x0 $first_y [expr {$first_x - [lindex $slice_halo 0]}] [expr {$first_y + $west_fence_height}]]
set south_corner [list $core_x0 $core_y0 [expr {$first_x + $west_fence_reach}] $first_y]
make_strip west_strip [list $west_foot $south_corner] \
  {u_apb_slave.* u_registers.* u_bist_controller.* u_apb_reset.*}

# Channels
# The channels take no cells. Logic or repair buffers there pulled the far
# row's port nets along the row channel and down the column channels, which
# overflowed both, instead of straight over the near slices on M7. The row
# channel is left to the far row's scan, configuration, debug and BIST nets,
# and the west strip above its foot gets a soft blockage, so that only
# repair puts buffers there.
set channel_boxes {}
set near_top [expr {$first_y + $slice_height + [lindex $slice_halo 1]}]
set far_bottom [expr {$first_y + $row_pitch - [lindex $slice_halo 1]}]
lappend channel_boxes [list [lindex $west_foot 2] $near_top [flow_microns [$core xMax]] $far_bottom]
for {set column 0} {$column < 3} {incr column} {
  set west [expr {$first_x + $column * $column_pitch + $slice_width + [lindex $slice_halo 0]}]
  set east [expr {$first_x + ($column + 1) * $column_pitch - [lindex $slice_halo 0]}]
  lappend channel_boxes [list $west $first_y $east $core_y1]
}

# The die's margins beside and above the slices are blocked too. Repair put
# the far row's debug buffers in the east margin, the nearest rows to their
# route over the near slice, and their nets then ran down its 2 um.
set core_x1 [flow_microns [$core xMax]]
set east_edge [expr {$first_x + 3 * $column_pitch + $slice_width + [lindex $slice_halo 0]}]
set far_top [expr {$first_y + $row_pitch + $slice_height + [lindex $slice_halo 1]}]
lappend channel_boxes [list $east_edge $first_y $core_x1 $core_y1]
lappend channel_boxes [list [lindex $west_foot 2] $far_top $east_edge $core_y1]
set west_upper [odb::dbBlockage_create $block {*}[lmap value [list $core_x0 [lindex $west_foot 3] [lindex $west_foot 2] $core_y1] { flow_dbu $value }]]
$west_upper setSoft

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $slice_halo 0] -halo_width_y [lindex $slice_halo 1]

# The channels' blockages come after the taps, and their taps go,
# since no cell is placed there for them to serve.
set channel_taps 0
foreach box $channel_boxes {
  lassign [lmap value $box { flow_dbu $value }] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} && [$bounds xMin] >= $x0 && [$bounds xMax] <= $x1
        && [$bounds yMin] >= $y0 && [$bounds yMax] <= $y1} {
      odb::dbInst_destroy $inst
      incr channel_taps
    }
  }
}
flow_figure $stage channel_taps_removed $channel_taps

# Pins
# The pin order of the interface specification, expanded by the make flow.
# clk and rst_n stand at the middle of the south edge, so the ports before
# them share the western half and the rest the eastern half. APB and scan
# ports run up the west edge.
set order [open $::env(TOP_PIN_ORDER)]
set south {}
set west {}
foreach line [split [read $order] "\n"] {
  if {[llength $line] == 2} {
    lappend [lindex $line 0] [lindex $line 1]
  }
}
close $order
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set listed [concat $south $west]
foreach port $ports {
  if {$port ni $listed} {
    error "floorplan: port $port is not in the pin order"
  }
}
foreach port $listed {
  if {$port ni $ports} {
    error "floorplan: the pin order names $port, which the netlist lacks"
  }
}

proc track_positions {layer direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lsort -integer -unique $positions]
}

# Places ports evenly from start to end (microns) on free tracks of the layer
proc place_along {ports layer direction start end} {
  set tracks [track_positions $layer $direction]
  set count [llength $ports]
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach port $ports {
    set at [expr {$start + ($index + 0.5) * $step}]
    set track [free_track $tracks [flow_dbu $at] $layer]
    set position [flow_microns $track]
    if {$direction eq "x"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set placed_tracks {}
proc free_track {tracks position layer} {
  global placed_tracks
  set below [lsearch -integer -sorted -bisect $tracks $position]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$below - $step}] [expr {$below + 1 + $step}]] {
      set track [lindex $tracks $index]
      if {$track ne "" && ![dict exists $placed_tracks $layer,$track]} {
        dict set placed_tracks $layer,$track 1
        return $track
      }
    }
  }
  error "floorplan: no free $layer track near $position"
}

set middle [expr {$die_x1 / 2}]
set centre [lsearch $south clk]
if {[lindex $south [expr {$centre + 1}]] ne "rst_n"} {
  error "floorplan: the pin order must put rst_n right after clk"
}
place_along [lrange $south 0 [expr {$centre - 1}]] $south_layer x $pin_margin [expr {$middle - 2 * $centre_gap}]
place_along {clk rst_n} $south_layer x [expr {$middle - $centre_gap}] [expr {$middle + $centre_gap}]
place_along [lrange $south [expr {$centre + 2}] end] $south_layer x [expr {$middle + 2 * $centre_gap}] [expr {$die_x1 - $pin_margin}]
place_along $west $west_layer y $pin_margin [expr {$die_y1 - $pin_margin}]


# Figures
set cell_area [flow_cell_area]
set row_area [flow_row_area]
flow_figure $stage die_width_um [format %.3f $die_x1]
flow_figure $stage die_height_um [format %.3f $die_y1]
flow_figure $stage slice_width_um [format %.3f $slice_width]
flow_figure $stage slice_height_um [format %.3f $slice_height]
flow_figure $stage south_strip_um [format %.3f $first_y]
flow_figure $stage west_strip_um [format %.3f $first_x]
flow_figure $stage column_channel_um [format %.3f [expr {$column_pitch - $slice_width}]]
flow_figure $stage row_channel_um [format %.3f [expr {$row_pitch - $slice_height}]]
flow_figure $stage cell_area_um2 [format %.1f $cell_area]
flow_figure $stage row_area_um2 [format %.1f $row_area]
flow_figure $stage utilization_pct [format %.2f [expr {100 * $cell_area / $row_area}]]
flow_figure $stage scan_flops $swapped
flow_figure $stage unswapped_flops [llength $kept]

flow_save_stage $stage $top
