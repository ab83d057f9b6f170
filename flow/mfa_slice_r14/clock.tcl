# mfa_slice clock estimates and tree settings

# The tree will run on M5 (19 ohm/um) rather than the kit's mean clock wire
# (51 ohm/um), which overstates its delay.
set_wire_rc -clock -layer M5

# Tree
# Sign-off holds the port registers within 59 ps (5% of the period) of the
# mean arrival, and clock pins to 60 ps of slew at the typical corner, which
# the slow corner's 60 ps leaves room for.
set clock_port clk
set clock_max_skew 30
set clock_max_slew 60

# SRAM clocks
# The SRAMs join the register tree after it is built, each through a buffer
# at its clock pin (25 fF), fed from the upright tree net that brings it
# nearest the registers' mean arrival.
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_reach 60
set sram_clock_buffer_delay 35
