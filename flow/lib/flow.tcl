# Shared steps of the layout flow for both levels

# Kit views at the slow corner, named by the make flow in the environment
proc flow_read_views {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
  }
  set_dont_use $::env(FLOW_DONT_USE)
}

proc flow_read_netlist {netlist top} {
  flow_read_views
  read_verilog $netlist
  link_design $top
}

proc flow_read_stage {database} {
  flow_read_views
  read_db $database
}

# Kit views at several corners (SS, TT, FF), one scene each. The SRAMs' single
# view is read at every corner.
proc flow_read_corners {corners} {
  define_corners {*}$corners
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  set variables {SS FLOW_SLOW_LIBS TT FLOW_TYPICAL_LIBS FF FLOW_FAST_LIBS}
  foreach corner $corners {
    foreach lib $::env([dict get $variables $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(FLOW_DONT_USE)
}

proc flow_read_stage_at {database corners} {
  flow_read_corners $corners
  read_db $database
}

# Saves the stage as a database and as DEF, which other OpenROAD builds can read
proc flow_save_stage {folder top} {
  file mkdir $folder
  write_db $folder/$top.odb
  write_def $folder/$top.def
  write_verilog $folder/$top.v
}

# Figures of a stage, one "name value" pair a line, read by the make flow's report
proc flow_figure {folder name value} {
  set out [open $folder/figures.txt a]
  puts $out "$name $value"
  close $out
  puts "figure $name $value"
}

proc flow_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc flow_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc flow_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Area of the standard cells, taps and fill left out
proc flow_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
  }
  return $area
}

# Area of the rows, which is the core less the macros and their halos once rows are cut
proc flow_row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [flow_microns [$box dx]] * [flow_microns [$box dy]]}]
  }
  return $area
}

# Fails the stage where a cell's supply pin is on no net or the wrong one, or
# where a supply net's grid falls apart
proc flow_check_supplies {power ground} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on their net, such as [lrange $open 0 4]"
  }
  foreach net [list $power $ground] {
    if {![check_power_grid -net $net]} {
      error "the grid of $net is not connected"
    }
  }
}

# Endpoints that no constraint times, and registers without a clock, in the
# constraints as read; the report lists them
proc flow_constraint_gaps {folder mode} {
  set report $folder/check_setup.$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set gaps 0
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {There (?:are|is) (\d+) } $line -> count]} {
      incr gaps $count
    }
  }
  close $in
  return $gaps
}

# Static IR drop of a placed design. The logic's power is spread over the
# standard cells by area, and each macro named in macro_w takes its power on
# top. The grid is fed at its top straps.
proc flow_ir_estimate {folder logic_w macro_w supply_v} {
  set cell_area [flow_cell_area]
  set total_w 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $macro_w $name]} {
      set power [dict get $macro_w $name]
    } elseif {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      set power 0.0
    } else {
      set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
      set power [expr {$logic_w * $area / $cell_area}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_w [expr {$total_w + $power}]
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply_v
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set worst {}
  foreach {net rail} [list VDD $supply_v VSS 0.0] {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $folder/ir_$net.csv
    dict set worst $net [flow_worst_drop $folder/ir_$net.csv $rail]
  }
  flow_figure $folder ir_power_mw [format %.1f [expr {1000 * $total_w}]]
  flow_figure $folder ir_vdd_drop_mv [format %.2f [expr {1000 * [dict get $worst VDD]}]]
  flow_figure $folder ir_vss_rise_mv [format %.2f [expr {1000 * [dict get $worst VSS]}]]
  flow_figure $folder ir_drop_pct [format %.3f [expr {100 * max([dict get $worst VDD], [dict get $worst VSS]) / $supply_v}]]
}

proc flow_worst_drop {file rail} {
  set in [open $file]
  gets $in
  set worst 0.0
  while {[gets $in line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {[string is double -strict $volts]} {
      set worst [expr {max($worst, abs($rail - $volts))}]
    }
  }
  close $in
  return $worst
}
