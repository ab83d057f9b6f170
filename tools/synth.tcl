# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl -top T -files LIST -sdc SDC -out DIR ...
# -files names a file list, one source a line. -libs, -lefs, -dont_use and -blackbox are lists.

set options [dict create -blackbox {} -threads 4 -sdc_dir /opt/signoff -lefs {} -dont_use {} -effort medium]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {-top -files -libs -sdc -out} {
  if {![dict exists $options $key]} {
    error "synth.tcl: $key is missing"
  }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# Libraries
# The first Liberty file sets the units (ps, fF), so the macros' views (ns, pF) come last.
foreach lib [dict get $options -libs] {
  read_liberty $lib
}
foreach lef [dict get $options -lefs] {
  read_lef $lef
}
set_dont_use [dict get $options -dont_use]

# Registers
# Keep every register of the RTL under its own name and polarity, so that the
# sign-off RTL check and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set list [open [dict get $options -files]]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list
set read_options [list -top $top]
foreach box [dict get $options -blackbox] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options $sources

read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

synthesize -effort [dict get $options -effort] -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
