# ---------------------------------------------------------------
# connections.txt : pin moves of the metal-only ECO of 1.3
# ---------------------------------------------------------------

# instance  pin  old net     new net

# Test enable of the clock gates: the OR of test_mode and scan_en takes
# scan_en on both inputs.
_07876_     A    net182421   scan_enable_15

# Drain window: the input register takes a beat only outside the window, so
# the beat of its last cycle is not judged after the window has ended. The
# AND of beat_valid's input takes the drain flag's inverted output in place
# of the s_axis_tready register, which is high whenever the window is not.
u_ingest._1994_  B  net161710   net167181
