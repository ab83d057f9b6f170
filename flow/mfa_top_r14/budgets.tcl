# Slice port budgets as repair targets
#
# The slice was built for inputs that arrive, and outputs that are taken, within
# its port budgets, counted from the mean clock arrival at its registers. The
# slice views time each whole path, so a path with slack to spare could cross
# the top on weak cells and still arrive past the budget. Each slice pin with a
# budget tighter than its view's check gets a path delay exception here, in
# the repair sessions only, which makes the repair hold the top's side of the
# pin to the budget. The exceptions move the required time of the pin's check
# by the budget's distance from it, so the view's own setup and hold arcs and
# the clock latencies stay in the figure.

# Budget groups: {direction late early patterns}
proc budget_groups {table} {
  set groups {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lappend groups [list [lindex $line 1] [lindex $line 2] [lindex $line 3] [lrange $line 4 end]]
  }
  close $file
  if {![llength $groups]} {
    error "budgets: $table has no groups"
  }
  return $groups
}

# Slice register clock latency behind the clock pin at a corner, from the
# figures of the slice's views
proc budget_slice_latency {figures corner} {
  set file [open $figures]
  set text [read $file]
  close $file
  if {![regexp "clock_latency_${corner}_ps (\[-\\d.\]+)" $text -> latency]} {
    error "budgets: no clock_latency_${corner}_ps in $figures"
  }
  return $latency
}

# Early and late of a report_arrival or report_required line, the later of
# rise and fall for the late figure and the earlier for the early one, or
# the reverse with "tight" for required times
proc budget_times {text {order loose}} {
  set early {}
  set late {}
  foreach {whole e l} [regexp -all -inline {(-?[\d.]+):(-?[\d.]+)} [lindex [split $text \n] 0]] {
    lappend early $e
    lappend late $l
  }
  if {[llength $early] == 0} {
    return {}
  }
  if {$order eq "tight"} {
    return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc budget_report {command pin corner {order loose}} {
  with_output_to_variable text {$command -scene $corner -digits 3 $pin}
  return [budget_times $text $order]
}

# Sets the exceptions on the budgeted pins of every slice that come within
# reach of their budget, each with its margin. Returns the count.
proc budget_targets {table figures period late_margin early_margin late_reach early_reach delay_ratio report} {
  set groups [budget_groups $table]
  set latency [dict create SS [budget_slice_latency $figures SS] FF [budget_slice_latency $figures FF]]
  set clock [get_clocks clk]
  set exceptions {}
  set checked 0
  foreach inst [flow_instances_of mfa_slice] {
    set slice [$inst getName]
    set mean {}
    foreach corner {SS FF} {
      lassign [budget_report report_arrival [get_pins $slice/clk] $corner] early late
      dict set mean $corner [expr {($early + $late) / 2 + [dict get $latency $corner]}]
    }
    foreach group $groups {
      lassign $group direction late_budget early_budget patterns
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $slice/$pattern] {
          incr checked
          set arrival [budget_report report_arrival $pin SS]
          set required [budget_report report_required $pin SS tight]
          if {![llength $arrival] || ![llength $required] || abs([lindex $required 1]) > 1e6} {
            continue
          }

          # Late side at the slow corner: an input may arrive until the
          # budget after the mean clock, and an output is taken no earlier
          # than the budget before the next edge.
          set mean_ss [dict get $mean SS]
          if {$direction eq "input"} {
            set spare [expr {$mean_ss + $late_budget - [lindex $arrival 1]}]
            set shift [expr {$mean_ss + $late_budget - $late_margin - [lindex $required 1]}]
          } else {
            set taken [expr {$mean_ss + $period - $late_budget}]
            set spare [expr {[lindex $required 1] - $taken}]
            set shift [expr {[lindex $arrival 1] - $taken - $late_margin}]
          }
          if {$spare < $late_reach && $shift < 0} {
            lappend exceptions [list set_max_delay [format %.1f [expr {$period + $shift}]] $direction $pin]
          }

          # Early side, repaired at the fast corner. A fast-corner hold
          # exception that is exact there asks far too much at the slow corner
          # (and the reverse), since the slice's clock to output counts for
          # twice as much there. So the exception is exact at the fast corner
          # and asks in addition for the slow corner's shortfall, shrunk by
          # the ratio of slow to fast delays.
          set spare {}
          set exact {}
          foreach corner {SS FF} {
            set mean_corner [dict get $mean $corner]
            set earliest [lindex [budget_report report_arrival $pin $corner] 0]
            set hold [lindex [budget_report report_required $pin $corner tight] 0]
            if {$direction eq "input"} {
              dict set spare $corner [expr {$earliest - $mean_corner - $early_budget - $early_margin}]
              dict set exact $corner [expr {$mean_corner + $early_budget + $early_margin - $hold}]
            } else {
              dict set spare $corner [expr {$mean_corner - $early_budget - $hold - $early_margin}]
              dict set exact $corner [expr {$earliest - $mean_corner + $early_budget + $early_margin}]
            }
          }
          set spare_ss [dict get $spare SS]
          set spare_ff [dict get $spare FF]
          if {min($spare_ss, $spare_ff) + $early_margin < $early_reach} {
            set wanted [expr {min($spare_ff, $spare_ss / $delay_ratio)}]
            set shift [expr {min([dict get $exact FF] + $spare_ff - $wanted, [dict get $exact SS])}]
            if {$shift > 0} {
              lappend exceptions [list set_min_delay [format %.1f $shift] $direction $pin]
            }
          }
        }
      }
    }
  }

  # Set after every figure is read, since each exception times the design anew
  set file [open $report w]
  puts $file "# exception value (ps) pin"
  foreach exception $exceptions {
    lassign $exception command value direction pin
    puts $file "$command $value [get_full_name $pin]"
    if {$direction eq "input"} {
      $command $value -from $clock -to $pin
    } else {
      $command $value -from $clock -through $pin -to $clock
    }
  }
  close $file
  puts "budgets: [llength $exceptions] exceptions on $checked slice pins"
  return [llength $exceptions]
}
