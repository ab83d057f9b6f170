# Release 1.2 spare-cell settings for the top, on top of the 1.0 top's

source flow/mfa_top/setup.tcl
source flow/lib/spares.tcl

set level mfa_top_eco2

# Clusters
# One seed in each unit that a fix would most likely touch, found by its
# registers' names: the output merge, the dispatcher, the eligibility
# broadcast, the BIST controller and the register file. The site search then
# covers the south and west strips and the channels.
set spare_cluster flow/mfa_top_eco2/cluster.txt
set spare_units {u_output_merge.* u_dispatcher.* u_elig_broadcast.* u_bist_controller.* u_registers.*}

# Sites stand 2.5 um inside the reach, which the legalizer's moves take up.
set spare_reach_um $::env(FLOW_SPARE_REACH_UM)
set spare_site_reach_um [expr {$spare_reach_um - 2.5}]

# Ties
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 17

# Fill put back around the clusters
set spare_filler_prefix ECO2_FILLER_
