# mfa_top layout settings of release 1.4, over release 1.0's

source flow/mfa_top/setup.tcl
set level mfa_top_r14

# Spare clusters
# The specification's spare plan of release 1.2, built into the placement:
# one seed in each unit that a fix would most likely touch, then sites by
# reach over the strips and channels. Sites stand 2.5 um inside the reach.
source flow/lib/spares.tcl
set spare_cluster flow/mfa_top_eco2/cluster.txt
set spare_units {u_output_merge.* u_dispatcher.* u_elig_broadcast.* u_bist_controller.* u_registers.*}
set spare_reach_um 25
set spare_site_reach_um [expr {$spare_reach_um - 2.5}]
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 17

# Power of the IR trial: release 1.3's measured power (18.37 mW a slice,
# 7.67 mW of top logic) plus 10% for what closure adds
set slice_power_w [expr {0.018373 * 1.1}]
set logic_power_w [expr {0.00767 * 1.1}]

# Setup margin of the repair on the extracted routes
# Sign-off's extraction read the eligibility paths of the 1 GHz grade's first
# top 4.5 ps later than the flow's, so the last repair keeps 10 ps in hand. The repairs
# at the tree and on the global routes aim at no slack: with 20 ps there the
# repair at the tree took its target to be out of reach and stopped early
# (-522.9 ps).
set routed_setup_margin 10
