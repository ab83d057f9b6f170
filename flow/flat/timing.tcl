# Flat timing of the finished chip in one mode at one corner

source flow/flat/load.tcl

# Results
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${name}_hold.txt
set summary [open $out/$name.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"

# Slew at every pin of the clock networks, both levels
set slews {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
if {![llength $slews]} {
  error "flat timing: no clock network pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set listing [open $out/${name}_clock_slew.txt w]
foreach entry $slews {
  puts $listing [format "%.1f %s" {*}$entry]
}
close $listing
puts $summary "clock_pins [llength $slews]"
puts $summary "clock_slew_max_ps [format %.1f [lindex $slews 0 0]] [lindex $slews 0 1]"
close $summary
puts [exec cat $out/$name.txt]
