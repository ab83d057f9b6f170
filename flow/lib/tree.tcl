# Clock tree steps shared by the levels

# Takes every macro's clock pin off its net before the tree is built, so that
# the tree builder does not give the macros a tree of their own. Returns the
# pins.
proc tree_detach_macros {pin_name} {
  set detached {}
  foreach inst [flow_macros] {
    set pin [$inst findITerm $pin_name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      $pin disconnect
      lappend detached $pin
    }
  }
  return $detached
}

# The clock port's net where the net reaches it through buffers alone, and ""
# for a net behind a clock gate or an inverter
proc tree_upright_driver {net root_port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $root_port} {
        return $net
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Middle of the early and late arrival of the clock's rising edge at a pin
proc tree_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Hangs each detached macro clock pin on the register tree through a buffer of
# its own placed at the pin. The buffer's input goes to the upright tree net,
# within reach microns of the pin, whose arrival plus the buffer's delay comes
# nearest to the registers' mean arrival at the corner. The choice is made
# twice, the second time with the buffer's delay as timed after the first.
proc tree_hang_macros {pins clock root_port buffer_master reach buffer_delay corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set target [mean_clock_arrival $clock $corner]
  set candidates [tree_candidates $root_port $corner]

  set buffers {}
  foreach pin $pins {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set name "[$inst getName]_clock_buffer"
    regsub -all {[\\\[\]\.]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set own_net [odb::dbNet_create $block "${name}_net"]
    $own_net setSigType CLOCK
    [$buffer findITerm Y] connect $own_net
    $pin connect $own_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $pin $buffer $buffer_delay]
  }

  for {set round 0} {$round < 2} {incr round} {
    set timed {}
    foreach entry $buffers {
      lassign $entry pin buffer delay
      set net [tree_nearest_arrival $candidates $pin [flow_dbu $reach] [expr {$target - $delay}]]
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      lappend timed [list $pin $buffer $net]
    }
    estimate_parasitics -placement
    set buffers {}
    set hung {}
    foreach entry $timed {
      lassign $entry pin buffer net
      set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set delay [expr {[tree_arrival [get_pins $pin_name] $corner] - [tree_arrival [get_pins [$buffer getName]/A] $corner]}]
      lappend buffers [list $pin $buffer $delay]
      lappend hung [list [[$pin getInst] getName] [$net getName] [format %.1f $delay]]
    }
  }
  return $hung
}

# Upright tree nets, with the place of their driver and the arrival there
proc tree_candidates {root_port corner} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] || [tree_upright_driver $net $root_port] eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [tree_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
        if {$arrival ne ""} {
          lassign [$iterm getAvgXY] found x y
          lappend candidates [list $net $x $y $arrival]
        }
      }
    }
  }
  if {![llength $candidates]} {
    error "tree_candidates: the tree has no upright net"
  }
  return $candidates
}

# The candidate within reach of the pin whose arrival is nearest the target,
# else the nearest one
proc tree_nearest_arrival {candidates pin reach target} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set cost [expr {$distance > $reach ? 1e9 + $distance : abs($arrival - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  return [lindex $best 1]
}

# Mean arrival of the clock at the register clock pins and its spread, and
# each macro clock pin's offset from that mean, at one corner
proc tree_figures {folder clock corner macro_pin} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set arrival [tree_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  flow_figure $folder clock_latency_${corner}_ps [format %.1f $mean]
  flow_figure $folder clock_spread_${corner}_ps [format %.1f [expr {$most - $least}]]
  foreach inst [flow_macros] {
    set arrival [tree_arrival [get_pins [$inst getName]/$macro_pin] $corner]
    if {$arrival ne ""} {
      set offset [expr {$arrival - $mean}]
      flow_figure $folder macro_clock_offset_${corner}_ps "[format %.1f $offset] [$inst getName]"
    }
  }
}
