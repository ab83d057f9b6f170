# mfa_top scan chains, stitched by location after global placement
# Each clock's flops are taken in the order of a Hilbert curve over the die
# and cut into chains of equal length, so that a chain stays within one part
# of the strips. The timer stops a clock at a clock gate whose test enable is
# held at 1, so the flops behind gates are untimed in shift. Every chain
# therefore starts and ends on a flop that the clock reaches without a gate,
# which keeps each chain's ports timed.

# Whether a clock gate lies between the flop and its clock port
proc chain_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc chain_hilbert {x y bits} {
  set index 0
  for {set half [expr {1 << ($bits - 1)}]} {$half > 0} {set half [expr {$half >> 1}]} {
    set right [expr {($x & $half) > 0}]
    set up [expr {($y & $half) > 0}]
    set index [expr {$index + $half * $half * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$half - 1 - $x}]
        set y [expr {$half - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc chain_may_end {inst no_end} {
  if {[chain_gated $inst]} {
    return 0
  }
  foreach pattern $no_end {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# Moves the ungated flop nearest each end of the chain onto that end
proc chain_ends {chain no_end} {
  set head [lsearch -exact [lmap inst $chain { expr {![chain_gated $inst]} }] 1]
  if {$head > 0} {
    set chain [linsert [lreplace $chain $head $head] 0 [lindex $chain $head]]
  }
  for {set tail [expr {[llength $chain] - 1}]} {$tail > 0} {incr tail -1} {
    if {[chain_may_end [lindex $chain $tail] $no_end]} {
      break
    }
  }
  if {$tail > 0 && $tail < [llength $chain] - 1} {
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
  }
  return $chain
}

# A chain cut wholly from gated flops takes ungated ones for its two ends
# from its neighbours in curve order, the ones nearest their shared border.
proc chain_borrow_ends {parts} {
  set last [expr {[llength $parts] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set ungated [llength [lsearch -all [lmap inst [lindex $parts $index] { chain_gated $inst }] 0]]
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}] [expr {$index - 1}] [expr {$index + 1}]] {
      if {$ungated >= 2} {
        break
      }
      if {$neighbour < 0 || $neighbour > $last} {
        continue
      }
      set donor [lindex $parts $neighbour]
      set free [lsearch -all [lmap inst $donor { chain_gated $inst }] 0]
      if {[llength $free] <= 2} {
        continue
      }
      set taken [expr {$neighbour < $index ? [lindex $free end] : [lindex $free 0]}]
      set flop [lindex $donor $taken]
      lset parts $neighbour [lreplace $donor $taken $taken]
      if {$neighbour < $index} {
        lset parts $index [linsert [lindex $parts $index] 0 $flop]
      } else {
        lset parts $index [concat [lindex $parts $index] [list $flop]]
      }
      incr ungated
    }
  }
  return $parts
}

# Stitches chain_count chains onto the ports in_prefix[i] and out_prefix[i],
# the clocks sharing them by their flop counts and taking the ports in the
# order of their names, so that the apb_pclk chain is chain 0, as the shift
# constraints expect. Returns the chains as lists of instance names.
proc chain_stitch {chain_count max_length in_prefix out_prefix output_buffer no_end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bits [expr {int(ceil(log(max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])) / log(2))) + 1}]

  # Scan flops by clock, in curve order
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [scan_centre $inst] x y
    set key [chain_hilbert [expr {int($x / 500)}] [expr {int($y / 500)}] $bits]
    dict lappend domains [scan_clock_root $inst] [list $key $inst]
  }
  set total [tcl::mathop::+ {*}[lmap {root flops} $domains { llength $flops }]]

  # Chains for each clock, at least one
  set shares {}
  dict for {root flops} $domains {
    dict set shares $root [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
  }
  set given [tcl::mathop::+ {*}[dict values $shares]]
  if {$given != $chain_count} {
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict incr shares $largest [expr {$chain_count - $given}]
  }

  set chains {}
  foreach root [lsort [dict keys $domains]] {
    set ordered [lmap pair [lsort -integer -index 0 [dict get $domains $root]] { lindex $pair 1 }]
    set count [dict get $shares $root]
    set size [llength $ordered]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
      lappend parts [lrange $ordered [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    }
    foreach members [chain_borrow_ends $parts] {
      if {[llength $members] > $max_length} {
        error "chain_stitch: a chain of [llength $members] flops under $root, over $max_length"
      }
      lappend chains [chain_ends $members $no_end]
    }
  }

  # Wiring: port, SI, QN to the next SI, and a buffer from the last QN to
  # the out port in place of the tie that held it
  set buffer_master [[ord::get_db] findMaster $output_buffer]
  set index 0
  set names {}
  foreach chain $chains {
    set out_term [$block findBTerm "$out_prefix\[$index\]"]
    set old_net [$out_term getNet]
    set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
    $out_term connect $out_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      scan_remove_constant $old_net
    }
    set previous [[$block findBTerm "$in_prefix\[$index\]"] getNet]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [scan_centre [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend names [lmap inst $chain { $inst getName }]
    incr index
  }
  return $names
}
