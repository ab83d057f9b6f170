# Spare-cell clusters on a routed database, for later metal-only ECOs

# Cluster contents: one "MASTER COUNT" line a spare type
proc spares_read_cluster {file} {
  set contents {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    lassign $line master count
    if {![string is integer -strict $count] || $count < 1} {
      error "spares: bad line in $file: $line"
    }
    lappend contents $master $count
  }
  close $in
  return $contents
}

# Placed standard cells, without taps, fill and macros
proc spares_is_standard {master} {
  if {[$master isBlock]} {
    return 0
  }
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

proc spares_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spares_standard_centres {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && [spares_is_standard [$inst getMaster]]} {
      lappend points [spares_centre $inst]
    }
  }
  return $points
}

# One seed a unit: the unit's cell nearest the centroid of its cells, so that
# the seed stands among the unit's own rows even where its centroid falls on
# a macro
proc spares_unit_seed {pattern} {
  set cells {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spares_is_standard [$inst getMaster]]} continue
    if {![string match $pattern [string map [list "\\" ""] [$inst getName]]]} continue
    set point [spares_centre $inst]
    lappend cells $point
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  if {![llength $cells]} {
    error "spares: no cell matches $pattern"
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set best ""
  set best_distance 1e18
  foreach point $cells {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Spares of one cluster at a site, with their input pins on tie cells of at
# most tie_fanout pins each. Returns the new cells, still unplaced.
proc spares_create_cluster {index site contents tie_master tie_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_c%02d" $index]
  set cells {}
  set inputs {}
  foreach {master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set type [string tolower [regsub {_ASAP7_75t_.*$} $master_name ""]]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$i]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Ties
  set master [$db findMaster $tie_master]
  set output ""
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set output [$term getName]
    }
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set inst [odb::dbInst_create $block $master ${prefix}_tie_$tie]
    lappend cells $inst
    set net [odb::dbNet_create $block ${prefix}_tie_${tie}_low]
    [$inst findITerm $output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie
  }
  spares_arrange $cells $site
  spares_join_region $cells $site
  return $cells
}

# A cluster whose site lies in a fenced region joins that region's group,
# since the legalizer keeps every other cell out of it
proc spares_join_region {cells site} {
  lassign $site x y
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach inst $cells {
          $group addInst $inst
        }
        return
      }
    }
  }
}

# A cluster starts as a block of rows around its site, widest cells in the
# middle row, so that the legalizer takes the free sites nearest to each
# cell rather than stacking the cluster on one point
proc spares_arrange {cells site} {
  global row_height
  lassign $site x y
  set height [flow_dbu $row_height]
  set rows 3
  set widths {}
  foreach inst $cells {
    lappend widths [list $inst [[$inst getMaster] getWidth]]
  }
  set index 0
  set row_cells [lrepeat $rows {}]
  foreach pair [lsort -integer -decreasing -index 1 $widths] {
    set row [expr {$index % $rows}]
    lset row_cells $row [concat [lindex $row_cells $row] [list $pair]]
    incr index
  }
  set row 0
  foreach cells_of_row $row_cells {
    set total 0
    foreach pair $cells_of_row {
      incr total [lindex $pair 1]
    }
    set left [expr {$x - $total / 2}]
    set row_y [expr {$y + ($row - $rows / 2) * $height}]
    foreach pair $cells_of_row {
      lassign $pair inst width
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      incr left $width
    }
    incr row
  }
}

# Legalizes the new cells with every other cell held
proc spares_legalize {new_cells} {
  set new {}
  foreach inst $new_cells {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The hard placement blockage at a point, if any
proc spares_blockage_at {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $blockage
    }
  }
  return ""
}

# A site in a channel's placement blockage gets a hole in it for its
# cluster, up to 8 um wide and centred on the site, over the blockage's rows
# within 0.8 um of it, with a tap for each of the hole's rows, since the
# channels have no taps of their own. The taps start at the hole's left end
# and are legalized with the cluster. Returns the taps.
proc spares_open_blockage {index site tap_cell} {
  set block [ord::get_db_block]
  lassign $site x y
  set blockage [spares_blockage_at $x $y]
  if {$blockage eq ""} {
    return {}
  }
  set blocked [$blockage getBBox]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$blocked yMin] && [$box yMax] <= [$blocked yMax]
        && [$box yMax] > $y - [flow_dbu 0.8] && [$box yMin] < $y + [flow_dbu 0.8]
        && [$box xMin] <= $x && [$box xMax] >= $x} {
      lappend rows $row
    }
  }
  if {![llength $rows]} {
    error "spares: no row under the blockage at the site $site"
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_x [lindex [[lindex $rows 0] getOrigin] 0]
  set x0 [expr {max([$blocked xMin], $x - [flow_dbu 4.0])}]
  set x0 [expr {$row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set x1 [expr {min([$blocked xMax], $x + [flow_dbu 4.0])}]
  set y0 1e18
  set y1 -1e18
  foreach row $rows {
    set box [$row getBBox]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }

  # The blockages over the hole are cut into the pieces around it
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    odb::dbBlockage_destroy $blockage
    foreach piece [list [list $bx0 $by0 $bx1 $y0] [list $bx0 $y1 $bx1 $by1] \
        [list $bx0 [expr {max($by0, $y0)}] $x0 [expr {min($by1, $y1)}]] \
        [list $x1 [expr {max($by0, $y0)}] $bx1 [expr {min($by1, $y1)}]]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        odb::dbBlockage_create $block $px0 $py0 $px1 $py1
      }
    }
  }

  set master [[ord::get_db] findMaster $tap_cell]
  set taps {}
  set count 0
  foreach row $rows {
    set tap [odb::dbInst_create $block $master [format "tap_spare_c%02d_%d" $index $count]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x0 [[$row getBBox] yMin]
    $tap setPlacementStatus PLACED
    lappend taps $tap
    incr count
  }
  return $taps
}

# Fill comes out, written down so that the finish puts it back where no
# spare stands. The free row runs that it leaves, merged where fillers abut,
# go to the site search as centres and sizes in microns, with a flag for
# rows under a hard placement blockage.
proc spares_remove_fill {file free_file} {
  set out [open $file w]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    set box [$inst getBBox]
    dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    odb::dbInst_destroy $inst
  }
  close $out

  set free [open $free_file w]

  # Rows under a hard blockage hold no fill; they are free in pieces of 2 um
  set piece [flow_dbu 2.0]
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [[ord::get_db_block] getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
      set left [expr {max([$row_box xMin], [$box xMin])}]
      set right [expr {min([$row_box xMax], [$box xMax])}]
      for {set x $left} {$x + $piece <= $right} {incr x $piece} {
        puts $free [format "%.3f %.3f %.3f %.3f 1" [flow_microns [expr {$x + $piece / 2}]] \
          [flow_microns [expr {([$row_box yMin] + [$row_box yMax]) / 2}]] [flow_microns $piece] \
          [flow_microns [$row_box dy]]]
      }
    }
  }

  dict for {span spans} $rows {
    lassign $span bottom top
    set runs {}
    foreach pair [lsort -integer -index 0 $spans] {
      lassign $pair left right
      if {[llength $runs] && [lindex $runs end 1] == $left} {
        lset runs end 1 $right
      } else {
        lappend runs $pair
      }
    }
    foreach run $runs {
      lassign $run left right
      set x [expr {($left + $right) / 2}]
      set y [expr {($bottom + $top) / 2}]
      puts $free [format "%.3f %.3f %.3f %.3f %d" [flow_microns $x] [flow_microns $y] \
        [flow_microns [expr {$right - $left}]] [flow_microns [expr {$top - $bottom}]] \
        [expr {[spares_blockage_at $x $y] ne ""}]]
    }
  }
  close $free
}

# The start's fillers go back under their own names wherever no new cell
# stands. Returns the fillers restored and dropped.
proc spares_restore_fill {file new_cells} {
  set block [ord::get_db_block]
  set rows {}
  foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left right
        if {$left < $x1 && $right > $x} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $in
  return [list $restored $dropped]
}

# Largest legalizer move of a spare from its cluster's site, in DBU
proc spares_displacement {sites new_cells} {
  set worst 0
  foreach inst $new_cells {
    if {![regexp {^spare_c0*(\d+)_} [$inst getName] -> index]} continue
    set site [lindex $sites $index]
    lassign [spares_centre $inst] x y
    set worst [expr {max($worst, abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]))}]
  }
  return $worst
}

# Seeds closer to an earlier seed than the site reach are dropped, since one
# cluster serves both units
proc spares_distinct_seeds {seeds reach} {
  set kept {}
  foreach seed $seeds {
    set near 0
    foreach other $kept {
      if {abs([lindex $seed 0] - [lindex $other 0]) + abs([lindex $seed 1] - [lindex $other 1]) <= $reach} {
        set near 1
      }
    }
    if {!$near} {
      lappend kept $seed
    }
  }
  return $kept
}

# Site search of scripts/spare_sites.py on the standard cells' centres, from
# the seeds or from the spares already placed. Returns the sites in DBU.
proc spares_write_points {file points} {
  set out [open $file w]
  foreach point $points {
    puts $out [format "%.3f %.3f" [flow_microns [lindex $point 0]] [flow_microns [lindex $point 1]]]
  }
  close $out
}

proc spares_search {folder round arguments} {
  puts [exec $::env(FLOW_PYTHON) scripts/spare_sites.py --cells $folder/cells.txt --free $folder/free.txt \
    --cluster-area-um2 $::spares_cluster_area --widest-um $::spares_widest {*}$arguments \
    --out $folder/sites_$round.txt]
  set sites {}
  set in [open $folder/sites_$round.txt]
  while {[gets $in line] >= 0} {
    lappend sites [list [flow_dbu [lindex $line 0]] [flow_dbu [lindex $line 1]]]
  }
  close $in
  return $sites
}

proc spares_write_placed {file new_cells} {
  set out [open $file w]
  foreach inst $new_cells {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    lassign [spares_centre $inst] x y
    puts $out [format "%s %.3f %.3f" [[$inst getMaster] getName] [flow_microns $x] [flow_microns $y]]
  }
  close $out
}

# Clusters at the seeds and at the sites that the search adds, legalized;
# then, since the legalizer can move a spare away from its site, clusters
# for any cell still out of reach of a placed spare of some type, until none
# is. Returns the sites and the new cells.
proc spares_place_clusters {folder seeds contents site_reach reach tie_master tie_fanout} {
  set ::spares_cluster_area 0.0
  set ::spares_widest 0.0
  foreach {master_name count} $contents {
    set master [[ord::get_db] findMaster $master_name]
    set ::spares_widest [expr {max($::spares_widest, [flow_microns [$master getWidth]])}]
    set ::spares_cluster_area [expr {$::spares_cluster_area + $count * [flow_microns [$master getWidth]] \
      * [flow_microns [$master getHeight]]}]
  }
  spares_write_points $folder/cells.txt [spares_standard_centres]
  spares_write_points $folder/seeds.txt [spares_distinct_seeds $seeds [flow_dbu $site_reach]]
  set sites {}
  set new_sites [spares_search $folder 0 [list --seeds $folder/seeds.txt --reach-um $site_reach]]
  set new_cells {}
  for {set round 1} {[llength $new_sites]} {incr round} {
    if {$round > 5} {
      error "spares: cells still out of reach after [expr {$round - 1}] rounds"
    }
    set cluster_cells {}
    foreach site $new_sites {
      lappend cluster_cells {*}[spares_open_blockage [llength $sites] $site $::tap_cell]
      lappend cluster_cells {*}[spares_create_cluster [llength $sites] $site $contents $tie_master $tie_fanout]
      lappend sites $site
    }
    spares_legalize $cluster_cells
    lappend new_cells {*}$cluster_cells
    spares_write_placed $folder/placed.txt $new_cells
    set new_sites [spares_search $folder $round \
      [list --placed $folder/placed.txt --cell-reach-um $reach --reach-um $site_reach]]
  }
  return [list $sites $new_cells]
}
