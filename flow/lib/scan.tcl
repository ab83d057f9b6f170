# Scan insertion on the database: flop swap after the floorplan, stitching by location after placement

# Replaces each flop whose master matches a key of twins by its scan twin, keeping
# the instance name and the clock, data and output nets, and ties its enable to
# the enable port. The swap makes a new instance, because the twin has more pins.
# Instances that match a pattern of skip keep their flop.
proc scan_swap {twins enable_port skip} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin ""
    foreach {pattern replacement} $twins {
      if {[regexp $pattern $master_name]} {
        set twin [regsub $pattern $master_name $replacement]
        break
      }
    }
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      lappend kept $name
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan_swap: no cell $twin for $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  return [list $swapped $kept]
}

# The root of a flop's clock: the port or driver reached back through clock
# gates, buffers and inverters
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  error "scan_clock_root: no root found for [$inst getName]"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one chain: up the west half of their strip and down the
# east half, so that the chain starts and ends at the south edge, near its ports.
proc scan_order_strip {flops} {
  set placed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Stitches the scan flops into chains by location. Chains are shared out
# between clock roots by their flop counts, and each root's flops are cut into
# vertical strips of equal count, one chain a strip. A chain never ends on a
# flop that matches a pattern of no_end (a synchronizer's first stage).
# Returns the chains, west to east, as lists of instance names.
proc scan_stitch {chain_count max_length in_prefix out_prefix output_buffer no_end} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Scan flops by clock root
  set domains {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    dict lappend domains [scan_clock_root $inst] $inst
  }
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  if {$total == 0} {
    error "scan_stitch: no scan flops"
  }

  # Chains for each root, at least one
  set shares {}
  set given 0
  dict for {root flops} $domains {
    set share [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
    dict set shares $root $share
    incr given $share
  }
  if {$given != $chain_count} {
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict incr shares $largest [expr {$chain_count - $given}]
  }

  set chains {}
  dict for {root flops} $domains {
    set count [dict get $shares $root]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [scan_centre $inst] 0] }]]
    set size [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $size / $count}]
      set last [expr {($strip + 1) * $size / $count - 1}]
      set members [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
      if {[llength $members] > $max_length} {
        error "scan_stitch: a chain of [llength $members] flops under $root, over $max_length"
      }
      lappend chains [scan_order_strip $members]
    }
  }

  # Chain ends that may not close a chain move one place up
  set ordered {}
  foreach chain $chains {
    set tail [lindex $chain end]
    foreach pattern $no_end {
      if {[string match $pattern [$tail getName]] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end $tail [lindex $chain end-1]]
      }
    }
    lappend ordered $chain
  }

  # Wiring: port, SI, QN to the next SI, and a buffer from the last QN to the
  # out port in place of the tie that held it
  set buffer_master [$db findMaster $output_buffer]
  set names {}
  set index 0
  foreach chain $ordered {
    set in_net [[$block findBTerm "$in_prefix\[$index\]"] getNet]
    set out_term [$block findBTerm "$out_prefix\[$index\]"]
    set old_net [$out_term getNet]
    set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
    $out_term connect $out_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      scan_remove_constant $old_net
    }
    set previous $in_net
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set tail [lindex $chain end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [scan_centre $tail] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend names [lmap inst $chain { $inst getName }]
    incr index
  }
  return $names
}

# Removes a net that no port reads any more, with the tie cells that drove it
proc scan_remove_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs 0
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      }
    }
    $iterm disconnect
    if {$inputs == 0} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc scan_write_chains {file chains} {
  set out [open $file w]
  set index 0
  foreach chain $chains {
    puts $out "chain $index [llength $chain]"
    foreach name $chain {
      puts $out "  $name"
    }
    incr index
  }
  close $out
}
