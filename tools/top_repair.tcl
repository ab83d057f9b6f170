# Placed-top repair settings of laypnr: close every end within reach, not
# only the worst one, so that the placed slack shows what is left to the RTL.
set_opt_config -close_reachable 1

# No noise cures on the nets into the slices and over them. On global routes
# they put 25,634 buffers into 22,879 nets (RSZ-9972), for crosstalk that no
# limit of the sign-off asks about, and the routes overflowed. The setting is
# kept in the database.
set_signoff_parts -noise_cures 0
