# mfa_top clock trunk
# clk enters at the middle of the south edge. A root buffer at the centre of
# the slice array feeds two branch buffers in the south strip, each feeding
# the taps of two columns, so that every tap is reached over the same
# length. Each tap sits under the centre of its near slice. It drives the far
# slice's clock pin through a strong buffer over a double-width M7 route
# across the near slice, the near slice's pin through a delay matched to that
# route, and the top's own registers of its column through a leaf buffer, the
# root of the leaf tree, so that the tree leaves the slices' branches alone.

set trunk_buffer BUFx12f_ASAP7_75t_R
set far_buffer BUFx12f_ASAP7_75t_R
set far_candidates {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set near_candidates {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set trunk_height_share 0.5
set tap_gap 3.0
set far_rule clock_far_m7

proc clock_make_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[flow_dbu $x] - $width / 2}] [expr {[flow_dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc clock_output {inst} {
  return [[$inst findITerm Y] getNet]
}

proc clock_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Builds the trunk and hangs every sink of the clock port on it. Returns the
# leaf buffers' nets, which the leaf tree is built from.
proc clock_build_trunk {port} {
  global trunk_buffer far_buffer trunk_height_share tap_gap far_rule near_candidates
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]

  # Columns by the slices' places: row 0 near, row 1 far
  set columns {}
  foreach inst [flow_instances_of mfa_slice] {
    set pin [$inst findITerm clk]
    lassign [clock_pin_centre $pin] x y
    dict lappend columns [format %.3f $x] [list $y $pin]
  }
  if {[dict size $columns] != 4} {
    error "clock: expected four columns of slices, found [dict size $columns]"
  }
  set column_x [lsort -real [dict keys $columns]]
  set near_y [lindex [lsort -real -index 0 [dict get $columns [lindex $column_x 0]]] 0 0]
  set trunk_y [expr {$near_y * $trunk_height_share}]
  set tap_y [expr {$near_y - $tap_gap}]
  set centre [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]

  # Root and branches
  set root [clock_make_buffer clock_root $trunk_buffer $centre $trunk_y $port_net]
  set branches {}
  foreach {west east} $column_x {
    set x [expr {($west + $east) / 2}]
    lappend branches [clock_make_buffer "clock_branch_[llength $branches]" $trunk_buffer $x $trunk_y [clock_output $root]]
  }

  # Taps, far and near drivers
  if {[$block findNonDefaultRule $far_rule] eq "NULL"} {
    create_ndr -name $far_rule -width {M7 *2} -spacing {M7 *2}
  }
  set taps {}
  set leaves {}
  set leaf_nets {}
  set pairs {}
  foreach x $column_x {
    set column [llength $taps]
    set branch [lindex $branches [expr {$column / 2}]]
    set tap [clock_make_buffer "clock_tap_$column" $trunk_buffer $x $tap_y [clock_output $branch]]
    lappend taps $tap
    lassign [lsort -real -index 0 [dict get $columns $x]] near far
    set near_pin [lindex $near 1]
    set far_pin [lindex $far 1]
    set far_driver [clock_make_buffer "clock_far_$column" $far_buffer [expr {$x + 1.0}] $tap_y [clock_output $tap]]
    set near_driver [clock_make_buffer "clock_near_$column" [lindex $near_candidates 0] [expr {$x - 1.0}] $tap_y [clock_output $tap]]
    lappend leaves [clock_make_buffer "clock_leaf_$column" $trunk_buffer $x [expr {$tap_y - 1.0}] [clock_output $tap]]
    foreach {pin driver} [list $far_pin $far_driver $near_pin $near_driver] {
      $pin disconnect
      $pin connect [clock_output $driver]
    }
    assign_ndr -ndr $far_rule -net [[clock_output $far_driver] getName]
    lappend leaf_nets [[clock_output [lindex $leaves end]] getName]
    lappend pairs [list $near_driver $near_pin $far_driver $far_pin]
  }

  # Top sinks go to the leaf buffer of the nearest column
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $root} {
      continue
    }
    lassign [clock_pin_centre $iterm] x y
    set best 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
        set best $column
      }
    }
    $iterm disconnect
    $iterm connect [clock_output [lindex $leaves $best]]
    incr moved
  }
  puts "clock: trunk of [expr {3 + 4 * [llength $taps]}] buffers, $moved sinks on the leaf buffers"
  set ::clock_near_pairs $pairs
  return $leaf_nets
}

# Nets behind the clock gates that the given nets feed; the leaf tree builds
# on them too, or their registers are left on one gate's output.
proc clock_gated_nets {nets} {
  set block [ord::get_db_block]
  set gated {}
  set pending $nets
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend gated [$output getName]
        lappend pending [$output getName]
      }
    }
  }
  return $gated
}

# Sizes each far driver for the earliest far pin, then each near-branch
# delay to arrive with it
proc clock_match_near {} {
  global near_candidates far_candidates
  foreach pair $::clock_near_pairs {
    lassign $pair near_driver near_pin far_driver far_pin
    set far_master [clock_best_size $far_driver $far_candidates [list clock_latency_at $far_pin]]
    set far [clock_latency_at $far_pin]
    set near_master [clock_best_size $near_driver $near_candidates \
      [list apply {{near_pin far} { expr {abs([clock_latency_at $near_pin] - $far)} }} $near_pin $far]]
    set gap [expr {[clock_latency_at $near_pin] - $far}]
    puts [format "clock: %s as %s, %s as %s, near pin %+.1f ps from the far pin" \
      [$far_driver getName] $far_master [$near_driver getName] $near_master $gap]
  }
  estimate_parasitics -placement
}

# Gives the buffer the candidate size with the least cost, a command that
# returns a time after the swap
proc clock_best_size {inst candidates cost} {
  set best ""
  set best_cost ""
  foreach candidate $candidates {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    estimate_parasitics -placement
    set value [{*}$cost]
    if {$best eq "" || $value < $best_cost} {
      set best $candidate
      set best_cost $value
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return $best
}

# Latest rising clock arrival at a pin
proc clock_latency_at {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Trunk cells by name: root, branches, taps, slice drivers, slice delays and
# leaf buffers
proc clock_trunk_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(root|branch|tap|far|near|delay|leaf)(_|$)} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Puts the trunk under dont_touch: its cells, the clock port's net and every
# trunk net but the leaf buffers' outputs, on which the register trees grow
proc clock_hold_trunk {cells} {
  set block [ord::get_db_block]
  set_dont_touch [get_nets [[[$block findBTerm clk] getNet] getName]]
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
    if {![string match clock_leaf_* [$inst getName]]} {
      set_dont_touch [get_nets [[clock_output $inst] getName]]
    }
  }
}

proc clock_release_trunk {} {
  set block [ord::get_db_block]
  unset_dont_touch [get_nets [[[$block findBTerm clk] getNet] getName]]
  foreach name [clock_trunk_names] {
    set inst [$block findInst $name]
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets [[clock_output $inst] getName]]
  }
}

# Mean rising arrival at the top's register clock pins at one corner
proc clock_register_mean {corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [tree_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Moves the slices' registers onto the top's on average at one corner: the
# later side's other side is delayed by buffers in front of its drivers, the
# slice drivers of each tap or the leaf buffers.
proc clock_balance {slice_latency corner} {
  set registers [clock_register_mean $corner]
  set far_pins [lmap pair $::clock_near_pairs { lindex $pair 3 }]
  set slices 0.0
  foreach pin $far_pins {
    set slices [expr {$slices + [clock_iterm_arrival $pin $corner]}]
  }
  set slices [expr {$slices / [llength $far_pins] + $slice_latency}]
  set gap [expr {$slices - $registers}]
  puts [format "clock: slice registers at %.1f ps, top registers at %.1f ps" $slices $registers]
  clock_release_trunk
  set block [ord::get_db_block]
  foreach pair $::clock_near_pairs {
    lassign $pair near_driver near_pin far_driver far_pin
    set column [lindex [split [$far_driver getName] _] end]
    if {$gap > 0} {
      set leaf [$block findInst clock_leaf_$column]
      set probe [$leaf findITerm A]
      set drivers [list $leaf]
    } else {
      set probe $far_pin
      set drivers [list $far_driver $near_driver]
    }
    set count [clock_delay $drivers $probe [expr {[clock_iterm_arrival $probe $corner] + abs($gap)}] $column $corner]
    puts [format "clock: column %s, %d delay buffers before %s" $column $count [[lindex $drivers 0] getName]]
  }
  estimate_parasitics -placement
}

# Puts buffers in front of the drivers, one at a time, until the probe pin's
# arrival comes within half a buffer of the target (ps). Returns the count.
proc clock_delay {drivers probe target column corner} {
  global delay_buffer delay_most
  set step 20.0
  for {set count 0} {$count < $delay_most} {incr count} {
    estimate_parasitics -placement
    set before [clock_iterm_arrival $probe $corner]
    if {$target - $before < $step / 2} {
      break
    }
    set first [[lindex $drivers 0] findITerm A]
    lassign [clock_pin_centre $first] x y
    set buffer [clock_make_buffer "clock_delay_${column}_[[lindex $drivers 0] getName]_$count" $delay_buffer \
      [expr {$x - 2.0}] [expr {$y - 1.0}] [$first getNet]]
    foreach driver $drivers {
      set pin [$driver findITerm A]
      $pin disconnect
      $pin connect [clock_output $buffer]
    }
    estimate_parasitics -placement
    set step [expr {max(1.0, [clock_iterm_arrival $probe $corner] - $before)}]
  }
  return $count
}

proc clock_iterm_arrival {iterm corner} {
  return [tree_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]
}
