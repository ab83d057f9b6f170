# mfa_top power grid of release 1.4
# M1 and M2 rails and M5/M6 straps feed the top's own cells. M7 straps join
# those and the slices' M6 supply pins to the M8/M9 mesh, which the bumps feed.

source flow/mfa_top_r14/setup.tcl
set stage $build_root/grid
file mkdir $stage
file delete $stage/figures.txt

flow_read_stage $build_root/floorplan/$top.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16

# M7 straps, a pair every 10 um. Over the near row they share M7 with the far
# row's data nets, which keep about seven tracks in eight there.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 2.0

# Mesh: VDD straps centred on multiples of the mesh pitch, VSS halfway
# The M8 straps come at half the mesh pitch, as in the 1 GHz grade, where the
# IR trial read 0.75% with them against 1.64% without. M8 carries no signal,
# and the 1.3 top read 1.97% against the top's share of 2.5%.
set core [$block getCoreArea]
set core_x [flow_microns [$core xMin]]
set core_y [flow_microns [$core yMin]]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_pitch [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch \
  -offset [expr {$mesh_pitch - $core_y - $mesh_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch - $core_x - $mesh_width / 2}]

# Vias
# pdngen's default V6 and V8 arrays break the cut spacing of the deck, so
# those two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice grid: the core's M7 straps cross the slices' M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells mfa_slice -halo $slice_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
flow_check_supplies VDD VSS

flow_save_stage $stage $top
