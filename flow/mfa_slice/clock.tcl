# mfa_slice clock estimates before the tree

# The tree will run on M5 (19 ohm/um) rather than the kit's mean clock wire
# (51 ohm/um), which overstates its delay.
set_wire_rc -clock -layer M5
