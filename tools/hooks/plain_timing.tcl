# ---------------------------------------------------------------
# plain_timing.tcl : plain table timing, without the sign-off aim
# ---------------------------------------------------------------

# A saved database brings back the sign-off aim. Under it the SRAM read
# arc reads about 1 ns over the Liberty table and the models' clock to
# output about 5% short of it. The hand-off models and the landing
# check of slack are read from the tables, as the chip's timer and the
# sign-off command read them, so the aim is turned off.
set_signoff_aim -off
