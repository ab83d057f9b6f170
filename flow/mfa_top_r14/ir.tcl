# mfa_top static IR drop at the first grid, fed at the bumps
# The slices draw their planned power each, and the top's own logic its
# planned power spread over its cells by area.

source flow/mfa_top_r14/setup.tcl
set stage $build_root/ir
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/scan/$top.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates
set block [ord::get_db_block]

# Feed points
# Each bump is a row of points along its rail's M9 strap under the pad, as
# sign-off's power sources model it. The bumps of a rail sit on every other
# M9 strap of that rail, taken from the built grid, from its first strap on.
# The same points go to the sign-off configuration, written here as a TOML
# table to copy.
set core [$block getCoreArea]
set core_y0 [flow_microns [$core yMin]]
set core_y1 [flow_microns [$core yMax]]
set half_pad [expr {$pad_size / 2}]
set feeds {}
foreach {net y0} [list VDD $mesh_pitch VSS [expr {2 * $mesh_pitch}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([flow_microns [$wire xMin]] + [flow_microns [$wire xMax]]) / 2}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] < 2} {
    error "ir: $net has [llength $straps] M9 straps"
  }
  foreach x [lmap {strap skipped} $straps {set strap}] {
    for {set y $y0} {$y - $half_pad < $core_y1} {set y [expr {$y + $bump_pitch}]} {
      set bump {}
      for {set offset -$half_pad} {$offset <= $half_pad} {set offset [expr {$offset + $feed_step}]} {
        set feed_y [expr {$y + $offset}]
        if {$feed_y > $core_y0 && $feed_y < $core_y1} {
          lappend bump [list $x $feed_y]
        }
      }
      dict lappend feeds $net $bump
    }
  }
}
set toml [open $stage/power_sources.toml w]
puts $toml "\[power\]"
dict for {net bumps} $feeds {
  set source [open $stage/$net.vsrc w]
  set voltage [expr {$net eq "VDD" ? $supply_v : 0.0}]
  puts $toml "sources.$net = \["
  foreach bump $bumps {
    foreach point $bump {
      puts $source [format "%.3f, %.3f, %.3f, %.3f" {*}$point $mesh_width $voltage]
    }
    puts $toml "  [join [lmap point $bump { format {["M9", %.1f, %.1f]} {*}$point }] {, }],"
  }
  close $source
  puts $toml "\]"
}
close $toml

# Powers
set logic_area [flow_cell_area]
set total_w 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mfa_slice"} {
    set power $slice_power_w
  } elseif {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  } else {
    set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
    set power [expr {$logic_power_w * $area / $logic_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_w [expr {$total_w + $power}]
}

# Drop
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst {}
foreach {net rail} [list VDD $supply_v VSS 0.0] {
  analyze_power_grid -net $net -vsrc $stage/$net.vsrc -voltage_file $stage/$net.voltage.csv \
    -error_file $stage/$net.errors.txt
  dict set worst $net [flow_worst_drop $stage/$net.voltage.csv $rail]
}
flow_figure $stage ir_power_mw [format %.1f [expr {1000 * $total_w}]]
flow_figure $stage ir_bumps [llength [concat {*}[dict values $feeds]]]
flow_figure $stage ir_vdd_drop_mv [format %.2f [expr {1000 * [dict get $worst VDD]}]]
flow_figure $stage ir_vss_rise_mv [format %.2f [expr {1000 * [dict get $worst VSS]}]]
flow_figure $stage ir_drop_pct [format %.3f [expr {100 * max([dict get $worst VDD], [dict get $worst VSS]) / $supply_v}]]
