# mfa_slice power grid

source flow/mfa_slice_r14/setup.tcl
set stage $build_root/grid
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/floorplan/$top.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rails. M5 and M6 straps cross the whole core, SRAMs
# included, and the M6 straps are the slice's supply pins for the top's M7.
# The 2.16 um M5 pitch matches the row and track period of the floorplan.
# The M5 straps sit two tracks east of that period, so that none lands on the
# first 0.1 um of the frame banks' supply bars: a via there stood 32 nm from
# the end of the wire into the pin beside it, under the deck's 40 nm (M4.S.2).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.176
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs' supply pins are M4 bars across their width, which the core's M5
# straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
flow_check_supplies VDD VSS

flow_save_stage $stage $top
