# The finished chip for flat timing in one mode at one corner: the top's and
# the slice's routed netlists, each slice with its own parasitics

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set_thread_count $::env(FLOW_THREADS)

# Views
# The slices are read as netlists, so their Liberty view stays out. The
# first file sets the units, so the SRAM views come last.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mfa_top

set slices [get_cells -filter "ref_name == mfa_slice" *]
if {[llength $slices] != 8} {
  error "flat timing: expected 8 slices, found [llength $slices]"
}

# Parasitics
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)] {
  if {![file exists $spef]} {
    error "flat timing: $spef is missing"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Constraints behind the trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
