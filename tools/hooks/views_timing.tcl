# ---------------------------------------------------------------
# views_timing.tcl : plain table timing for the hand-off models
# ---------------------------------------------------------------

# A saved database brings back the sign-off aim, under which the models
# read clock-to-output about 5% short of the plain tables. The chip times
# the block from these models with a plain timer, so the aim is turned off.
set_signoff_aim -off
