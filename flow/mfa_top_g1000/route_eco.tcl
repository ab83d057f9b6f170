# mfa_top ECO on the routed top: a repeater at a channel crossing for each
# long net into a slice pin whose slew is near its limit, a repeater halfway
# along any other net with a slow load, and those nets routed again

source flow/mfa_top_g1000/setup.tcl
source $::env(FLOW_PNR_HOOKS)
set stage $build_root/route_eco
file mkdir $stage
file delete $stage/figures.txt

set corners {SS FF}
flow_read_stage_at $build_root/route/$top.odb $corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set scan_ports [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
unset_case_analysis $scan_ports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/$top.before.spef
read_spef $stage/$top.before.spef

# Nets to repeat
# The far slices' scan, configuration and debug inputs, and a few nets to the
# south strip, run along the row channel, where no cell stands. On the longest of them sign-off's extraction read
# the slew at the load up to 37% above this extraction's after the ECO's own
# routes had moved them. Every input pin over 60% of its limit here, on a
# slice's row channel edge or on a net from the west strip, gets a repeater
# where the row channel crosses a column channel between driver and load. The library's slew limit
# at these pins is 320 ps.
set slew_limit 320.0
set limit_fraction 0.6
set slice_boxes {}
foreach number {0 1 2 3 4} {
  set box [[$block findInst u_slice$number] getBBox]
  dict set slice_boxes $number [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { flow_microns $value }]
}
set crossing_x {}
foreach {west east} {0 1 1 2 2 3} {
  lappend crossing_x [expr {([lindex [dict get $slice_boxes $west] 2] + [lindex [dict get $slice_boxes $east] 0]) / 2}]
}
set channel_y0 [lindex [dict get $slice_boxes 0] 3]
set channel_y1 [lindex [dict get $slice_boxes 4] 1]
set west_edge [lindex [dict get $slice_boxes 0] 0]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [flow_microns $driver_x]
  set driver_y [flow_microns $driver_y]
  set from_west [expr {$driver_x < $west_edge && $driver_y >= $channel_y0 - 1.0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew < $limit_fraction * $slew_limit} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [flow_microns $pin_x]
    set pin_y [flow_microns $pin_y]
    # Slice pins on the row channel's edges, or loads of a net that enters
    # the row channel from the west strip
    set on_channel [expr {[[$iterm getInst] getMaster] eq [[$block findInst u_slice0] getMaster]
      && $pin_y >= $channel_y0 - 1.0 && $pin_y <= $channel_y1 + 1.0}]
    if {!$on_channel && !$from_west} continue
    set best ""
    foreach x $crossing_x {
      if {($x - $driver_x) * ($pin_x - $x) <= 0} continue
      if {$best eq "" || abs($x - ($driver_x + $pin_x) / 2) < abs($best - ($driver_x + $pin_x) / 2)} {
        set best $x
      }
    }
    if {$best eq ""} {
      puts "route_eco: no crossing between [$driver getName] and [get_full_name $pin] ([format %.1f $slew] ps)"
      continue
    }
    lappend candidates [list [get_full_name $pin] $slew $best]
  }
}
flow_figure $stage repeated_pins [llength $candidates]

# Other slow pins
# Any other input pin that the route stage's repair left over 80% of its
# limit gets a repeater about halfway along its net. In release 1.5's first
# build one such pin, at the end of a 220 um net from the row channel down to
# the south strip, read 297 ps here and 344 ps in sign-off's extraction. The
# repeater goes to the place outside the slices and the channels' blockages
# that is nearest to halfway with the least detour, and is legalized with
# every other cell held. A pin with no such place within a quarter of the
# net's length of halfway, such as the load of a net along the row channel,
# takes a repeater at a channel crossing as above, or is reported if no
# crossing lies between.
set other_fraction 0.8
set repeated_pins [lmap candidate $candidates { lindex $candidate 0 }]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { flow_microns $value }] \
  core_x0 core_y0 core_x1 core_y1
set hard_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend hard_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { flow_microns $value }]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { flow_microns $value }]
}
proc route_eco_free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 0
    }
  }
  return 1
}
set others {}
set others_left {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set pin_name [get_full_name $pin]
  if {[lsearch -exact $repeated_pins $pin_name] >= 0} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $other_fraction * $slew_limit} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set load [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  lassign [$load getAvgXY] found pin_x pin_y
  lassign [lmap value [list $driver_x $driver_y $pin_x $pin_y] { flow_microns $value }] driver_x driver_y pin_x pin_y
  set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set x_low [expr {max(min($driver_x, $pin_x) - 10.0, $core_x0)}]
  set x_high [expr {min(max($driver_x, $pin_x) + 10.0, $core_x1)}]
  set y_low [expr {max(min($driver_y, $pin_y) - 10.0, $core_y0)}]
  set y_high [expr {min(max($driver_y, $pin_y) + 10.0, $core_y1)}]
  set place ""
  set best 1e9
  for {set x $x_low} {$x <= $x_high} {set x [expr {$x + 2.0}]} {
    for {set y $y_low} {$y <= $y_high} {set y [expr {$y + 2.0}]} {
      set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set to_pin [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      set cost [expr {abs($to_driver - $to_pin) + $to_driver + $to_pin - $length}]
      if {$cost < $best && [route_eco_free $x $y $hard_boxes]} {
        set best $cost
        set place [list $x $y]
      }
    }
  }
  if {$place ne "" && $best <= $length / 2.0} {
    lappend others [list $pin_name $slew $place]
    continue
  }
  set crossing ""
  foreach x $crossing_x {
    if {($x - $driver_x) * ($pin_x - $x) <= 0} continue
    if {$crossing eq "" || abs($x - ($driver_x + $pin_x) / 2) < abs($crossing - ($driver_x + $pin_x) / 2)} {
      set crossing $x
    }
  }
  if {$crossing ne ""} {
    lappend candidates [list $pin_name $slew $crossing]
    puts "route_eco: $pin_name [format %.1f $slew] ps, no free place near halfway, to the crossing at [format %.1f $crossing]"
  } else {
    puts "route_eco: $pin_name [format %.1f $slew] ps left, no free place near halfway and no crossing"
    lappend others_left $pin_name
  }
}
flow_figure $stage other_left_pins [llength $others_left]

# Repeaters
# Each repeater takes a row of its own in the crossing, with a tap beside it,
# since the channels' taps were removed with the floorplan. Rows count from
# the core's lower edge.
set site_width [flow_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_y [flow_microns $row_y]
  if {$row_y >= $channel_y0 + 2 * $row_height && $row_y + $row_height <= $channel_y1 - 2 * $row_height} {
    lappend channel_rows [list $row_y [flow_microns $row_x] [$row getOrient]]
  }
}
set channel_rows [lsort -real -index 0 $channel_rows]
set tap_master [[ord::get_db] findMaster $tap_cell]
set rows_used {}
set touched {}
set new_cells {}
set tap_count 0
foreach candidate [lsort -index 2 -real $candidates] {
  lassign $candidate pin_name slew x
  set row_index [expr {[dict exists $rows_used $x] ? [dict get $rows_used $x] : 0}]
  if {$row_index >= [llength $channel_rows]} {
    error "route_eco: the crossing at $x um has no row left for $pin_name"
  }
  lassign [lindex $channel_rows $row_index] y row_x orient
  dict set rows_used $x [expr {$row_index + 1}]
  incr tap_count
  set buffer_x [expr {$row_x + round(($x - 2.0 - $row_x) / $site_width) * $site_width}]
  set pin [get_pins $pin_name]
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
    -location [list $buffer_x $y] -buffer_name eco_repeater -net_name eco_repeater]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  $buffer_inst setOrient $orient
  $buffer_inst setLocation [flow_dbu $buffer_x] [flow_dbu $y]
  $buffer_inst setPlacementStatus FIRM
  set tap [odb::dbInst_create $block $tap_master eco_tap_$tap_count]
  $tap setOrient $orient
  $tap setLocation [flow_dbu [expr {$buffer_x + 40 * $site_width}]] [flow_dbu $y]
  $tap setPlacementStatus FIRM
  lappend touched $old_net [get_full_name [get_nets -of_objects $pin]]
  dict lappend new_cells $x [$buffer_inst getName] [$tap getName]
  puts "route_eco: $pin_name [format %.1f $slew] ps, repeater [get_full_name $buffer] at [format %.3f $buffer_x] [format %.3f $y]"
}

# The repeaters' rows come out of the channels' placement blockages: each
# blockage that covers a crossing's repeaters is cut into the pieces around
# them.
dict for {x names} $new_cells {
  set island_x0 1e9
  set island_y0 1e9
  set island_x1 -1e9
  set island_y1 -1e9
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set island_x0 [expr {min($island_x0, [$box xMin])}]
    set island_y0 [expr {min($island_y0, [$box yMin])}]
    set island_x1 [expr {max($island_x1, [$box xMax])}]
    set island_y1 [expr {max($island_y1, [$box yMax])}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x1 <= $island_x0 || $x0 >= $island_x1 || $y1 <= $island_y0 || $y0 >= $island_y1} continue
    set soft [$blockage isSoft]
    odb::dbBlockage_destroy $blockage
    set pieces [list \
      [list $x0 $y0 $x1 $island_y0] [list $x0 $island_y1 $x1 $y1] \
      [list $x0 [expr {max($y0, $island_y0)}] $island_x0 [expr {min($y1, $island_y1)}]] \
      [list $island_x1 [expr {max($y0, $island_y0)}] $x1 [expr {min($y1, $island_y1)}]]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        set cut [odb::dbBlockage_create $block $px0 $py0 $px1 $py1]
        if {$soft} {
          $cut setSoft
        }
      }
    }
  }
}
# Repeaters of the other slow pins
set other_cells {}
foreach other $others {
  lassign $other pin_name slew place
  set pin [get_pins $pin_name]
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location $place \
    -buffer_name eco_repeater -net_name eco_repeater]
  lappend other_cells [get_full_name $buffer]
  lappend touched $old_net [get_full_name [get_nets -of_objects $pin]]
  puts "route_eco: $pin_name [format %.1f $slew] ps, repeater [get_full_name $buffer] near [format %.1f [lindex $place 0]] [format %.1f [lindex $place 1]]"
}
flow_figure $stage other_repeated_pins [llength $other_cells]
if {[llength $other_cells]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $other_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $other_cells {
    lassign [[$block findInst $name] getLocation] x y
    puts "route_eco: $name placed at [format %.3f [flow_microns $x]] [format %.3f [flow_microns $y]]"
  }
  foreach other $others {
    lappend candidates [lrange $other 0 1]
  }
}

global_connect
check_placement -verbose
flow_check_supplies VDD VSS

# Routes of the touched nets
if {[llength $touched]} {
  global_route -start_incremental
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage/drc.rpt -verbose 1 \
    -droute_time_limit $route_time_limit
  flow_figure $stage drc_markers [pnr_markers $stage/drc.rpt]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage/$top.after.spef
  read_spef $stage/$top.after.spef
  set worst 0.0
  foreach candidate $candidates {
    set worst [expr {max($worst, [get_property [get_pins [lindex $candidate 0]] slew_max])}]
  }
  flow_figure $stage repeated_worst_slew_ps [format %.1f $worst]
} else {
  flow_figure $stage drc_markers 0
}

# Slews after the ECO, at every input pin
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
flow_figure $stage worst_input_slew_ps "[format %.1f $worst] $worst_pin"
set_case_analysis 0 $scan_ports
flow_figure $stage wiring_faults [pnr_wiring_faults]
flow_figure $stage cells [top_cell_count]

flow_save_stage $stage $top
