# Release 1.1 ECO settings, on top of the 1.0 top's

source flow/mfa_top/setup.tcl

set level mfa_top_eco1

# New cells and nets
set eco_prefix eco1

# Repair of the new paths. The other cells and nets are held, so that repair
# can only add buffers on the new and touched nets and size new cells. The
# placement estimate read the longest new path 88 ps better than flat timing
# of the routed ECO did (105.7 against 17.7 ps at SS, with a margin of 20), so
# the setup margin covers that and leaves the new paths off the worst list.
set eco_hold_margin 15
set eco_setup_margin 150

# Fill put back around the new cells
set eco_filler_prefix ECO1_FILLER_

# Names as the netlist writes them, without the database's escapes
proc eco_plain {name} {
  return [string map [list "\\" ""] $name]
}
