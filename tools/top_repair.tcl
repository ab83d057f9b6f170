# Placed-top repair settings of laypnr: close every end within reach, not
# only the worst one, so that the placed slack shows what is left to the RTL.
set_opt_config -close_reachable 1
