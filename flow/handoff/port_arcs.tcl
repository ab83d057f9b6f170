# Port arcs of the chip in flat timing at one corner, as the top's timing view states them

source flow/flat/load.tcl
set slew $::env(HANDOFF_PORT_SLEW)
set report [open $::env(HANDOFF_ARCS_OUT) w]

# The view is written with the test controls free
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
set_input_transition $slew [all_inputs]

set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  get_full_name $port
}]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Latency of the capture clock at an end. A path under set_max_delay
# -ignore_clock_latency carries none, so it is read from the clock's arrival.
proc capture_latency {end} {
  if {[$end is_path_delay] && [$end target_clk_delay] == 0.0} {
    return [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
  }
  return [$end target_clk_delay]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

# Clock to output
# Outputs are timed against every clock with no input timed yet, so that each
# path starts at a register.
foreach clock $clocks {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
        set start [get_full_name [get_property $end startpoint]]
        puts $report "output $name [clock_name [$end source_clk]] $edge $side [ps [$end data_arrival_time]] $start [$end path_group_name]"
      }
    }
  }
}

# Setup and hold of the inputs
# Each is the data delay and the check's margin against the capture
# clock's latency, from an input with no delay of its own.
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
}
foreach name $data_inputs {
  set port [get_ports $name]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[$end is_output_delay]} {
          continue
        }
        set latency [capture_latency $end]
        if {$side eq "max"} {
          set value [expr {[$end data_arrival_time] + [$end margin] - $latency}]
        } else {
          set value [expr {$latency + [$end margin] - [$end data_arrival_time]}]
        }
        puts $report "[expr {$side eq "max" ? "setup" : "hold"}] $name [clock_name [$end target_clk]] $edge [ps $value] $endpoint [$end path_group_name] [ps [$end data_arrival_time]] [ps [$end margin]] [ps [$end target_clk_delay]] [ps $latency]"
      }
    }
  }
}

# Input to output
# The view gives these arcs as plain delays, so the exceptions from the
# inputs, such as the resets' false hold paths, are taken off for them.
unset_path_exceptions -from [get_ports $data_inputs]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -from [get_ports $data_inputs] -${edge}_to $port -path_delay $side \
          -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $end startpoint]]
        puts $report "through $start $name $edge $side [ps [$end data_arrival_time]] [$end path_group_name]"
      }
    }
  }
}
close $report
