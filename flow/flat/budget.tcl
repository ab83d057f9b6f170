# Slice port budgets as the finished chip sees them, in one mode at one
# corner: each port's worst arrival (inputs) or required time (outputs) at its
# leaf pin inside the slice, against that slice's mean register clock arrival

source flow/flat/load.tcl
set period [expr {[get_property [get_clocks clk] period]}]
set uncertainty_setup 35.0
set uncertainty_hold 8.0
set unconstrained 1e29

# Times of a vertex's constrained paths, in ps
proc path_times {vertex side} {
  set times {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "* clk ^ *" [$path tag]]} continue
      if {abs([$path required]) > $::unconstrained} continue
      lappend times [list [expr {[$path arrival] * 1e12}] [expr {[$path required] * 1e12}]]
    }
    $paths finish
  }
  return $times
}

# Clock arrival at the registers of a slice, or of the top outside the
# slices: mean, least and most, each pin's early and late averaged
proc clock_arrivals {pattern {outside 0}} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match $pattern $name] == $outside} continue
    if {[string match "fakeram*" [get_property [$pin instance] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set late [tcl::mathfunc::max {*}[path_times_clock $vertex max] -1e30]
    set early [tcl::mathfunc::min {*}[path_times_clock $vertex min] 1e30]
    if {$late < -1e29 || $early > 1e29} continue
    lappend times [expr {($late + $early) / 2.0}]
  }
  if {![llength $times]} {
    error "port budgets: no register clock found for $pattern"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Clock arrivals of a register clock pin, in ps
proc path_times_clock {vertex side} {
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* clk ^ (clock prop)*" [$path tag]]} {
      lappend times [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $times
}

# Ports
# The test controls stand under case analysis, and the scan ports are timed
# in shift mode against their own share.
set skip {clk scan_en scan_mode scan_in* scan_out*}
set report [open $out/budget_${mode}_$corner.txt w]
puts $report "# slice port direction input_max input_min output_max output_min (ps, against the slice's mean clock arrival)"
lassign [clock_arrivals "u_slice*" 1] mean least most count
puts $report [format "# clock top mean %.1f least %.1f most %.1f registers %d" $mean $least $most $count]
set timed 0
foreach slice [get_cells -filter "ref_name == mfa_slice" *] {
  set slice [get_full_name $slice]
  lassign [clock_arrivals "$slice/*"] mean least most count
  puts $report [format "# clock %s mean %.1f least %.1f most %.1f registers %d" $slice $mean $least $most $count]
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set base [regsub {\[.*} $port {}]
    if {[lsearch -glob $skip $base] >= 0} continue
    set direction [get_property $pin direction]
    set leaves {}
    foreach leaf [get_pins -of_objects [get_nets $slice/$port]] {
      if {[string match "$slice/*" [get_full_name $leaf]] && [get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
        lappend leaves $leaf
      }
    }
    set values {- - - -}
    foreach leaf $leaves {
      set vertex [lindex [$leaf vertices] 0]
      foreach {side column} {max 0 min 1} {
        foreach time [path_times $vertex $side] {
          lassign $time arrival required
          if {$direction eq "input"} {
            set value [expr {$arrival - $mean}]
            set index $column
          } elseif {$side eq "max"} {
            set value [expr {$mean + $period - $uncertainty_setup - $required}]
            set index 2
          } else {
            set value [expr {$mean + $uncertainty_hold - $required}]
            set index 3
          }
          # Late inputs and early-required outputs bind setup, early
          # inputs and late-required outputs bind hold.
          set old [lindex $values $index]
          if {$old eq "-" || ($index % 2 == 0 && $value > $old) || ($index % 2 == 1 && $value < $old)} {
            lset values $index [format %.1f $value]
          }
        }
      }
    }
    if {$values ne {- - - -}} {
      incr timed
    }
    puts $report "$slice $port $direction $values"
  }
}
close $report
if {$timed == 0} {
  error "port budgets: no slice port was timed"
}
puts "port budgets: $timed slice pins timed, $out/budget_${mode}_$corner.txt"
