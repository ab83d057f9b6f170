# Pin placement along one die edge

# Ports matching each pattern in turn, bus bits in rising order
proc pins_in_order {patterns} {
  set block [ord::get_db_block]
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $name $bit]
      }
    }
    if {![llength $matched]} {
      error "pins_in_order: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Places the ports evenly along the south edge between x_start and x_end, in
# order from west to east, each on a track of the layer. The centre port stands
# at centre_x with gap microns kept free on both sides of it.
proc pins_place_south {ports layer x_start x_end centre_port centre_x gap} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [lsort -integer [[$block findTrackGrid $tech_layer] getGridX]]
  set die [$block getDieArea]
  set y [flow_microns [$die yMin]]

  set count [llength $ports]
  set west_count [expr {($count + 1) / 2}]
  set west_length [expr {$centre_x - $gap - $x_start}]
  set east_length [expr {$x_end - $centre_x - $gap}]
  set used {}
  set index 0
  foreach port $ports {
    if {$index < $west_count} {
      set x [expr {$x_start + $west_length * $index / max(1, $west_count - 1)}]
    } else {
      set east_index [expr {$index - $west_count}]
      set x [expr {$centre_x + $gap + $east_length * $east_index / max(1, $count - $west_count - 1)}]
    }
    set track [pins_nearest_track $tracks [flow_dbu $x] $used]
    dict set used $track 1
    place_pin -pin_name $port -layer $layer -location [list [flow_microns $track] $y] -force_to_die_boundary
    incr index
  }
  set track [pins_nearest_track $tracks [flow_dbu $centre_x] $used]
  place_pin -pin_name $centre_port -layer $layer -location [list [flow_microns $track] $y] -force_to_die_boundary
}

# The free track nearest to a position; used is a dict of taken tracks
proc pins_nearest_track {tracks position used} {
  set last [expr {[llength $tracks] - 1}]
  set below [lsearch -integer -sorted -bisect $tracks $position]
  for {set step 0} {$step <= $last} {incr step} {
    set candidates {}
    foreach index [list [expr {$below - $step}] [expr {$below + 1 + $step}]] {
      if {$index >= 0 && $index <= $last && ![dict exists $used [lindex $tracks $index]]} {
        lappend candidates [lindex $tracks $index]
      }
    }
    if {[llength $candidates]} {
      return [lindex [lsort -command [list pins_closer $position] $candidates] 0]
    }
  }
  error "pins_nearest_track: no free track"
}

proc pins_closer {position a b} {
  expr {abs($a - $position) - abs($b - $position)}
}
