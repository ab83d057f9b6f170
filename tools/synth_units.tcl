# Cells by unit with gatesyn: gatesyn tools/synth_units.tcl -top T -files LIST -sdc SDC -out FILE ...
# The level is built again with the hierarchy of its top's units kept, for the
# sizing table only; the flat netlist of synth.tcl is the one the flow uses.

set options [dict create -blackbox {} -threads 4 -sdc_dir /opt/signoff -lefs {} -dont_use {}]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {-top -files -libs -sdc -out} {
  if {![dict exists $options $key]} {
    error "synth_units.tcl: $key is missing"
  }
}
set_thread_count [dict get $options -threads]

foreach lib [dict get $options -libs] {
  read_liberty $lib
}
foreach lef [dict get $options -lefs] {
  read_lef $lef
}
set_dont_use [dict get $options -dont_use]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open [dict get $options -files]]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list
set read_options [list -top [dict get $options -top]]
foreach box [dict get $options -blackbox] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options $sources
set_keep_hierarchy -all
read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

synthesize -effort medium
report_cell_usage > [dict get $options -out]
