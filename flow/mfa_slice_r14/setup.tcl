# mfa_slice layout settings of release 1.4, over release 1.0's

source flow/mfa_slice/setup.tcl
set level mfa_slice_r14

# Spare clusters
# The specification's spare plan of release 1.2, built into the placement:
# one seed in each unit that a fix would most likely touch, then sites by
# reach. Sites stand 2.5 um inside the reach, which the legalizer's moves and
# the later repairs take up.
set spare_cluster flow/mfa_slice_eco2/cluster.txt
set spare_units {u_bitmap.* u_handoff.u_splitter.* u_packer.* u_handoff.u_refcount.* u_handoff.u_output.*}
set spare_reach_um 20
set spare_site_reach_um [expr {$spare_reach_um - 2.5}]
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 17
