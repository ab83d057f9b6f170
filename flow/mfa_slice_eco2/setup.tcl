# Release 1.2 spare-cell settings for the slice, on top of the 1.0 slice's

source flow/mfa_slice/setup.tcl
source flow/lib/spares.tcl

set level mfa_slice_eco2

# Clusters
# One seed in each unit that a fix would most likely touch, found by its
# registers' names: the update loop, the splitter, the packer, the
# reference-count engine and the output FIFO.
set spare_cluster flow/mfa_slice_eco2/cluster.txt
set spare_units {u_bitmap.* u_handoff.u_splitter.* u_packer.* u_handoff.u_refcount.* u_handoff.u_output.*}

# Sites stand 2.5 um inside the reach, which the legalizer's moves take up.
set spare_reach_um $::env(FLOW_SPARE_REACH_UM)
set spare_site_reach_um [expr {$spare_reach_um - 2.5}]

# Ties
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 17

# Fill put back around the clusters
set spare_filler_prefix ECO2_FILLER_
