# ---------------------------------------------------------------
# wiring_check.tcl : open and partly routed nets by metal
# ---------------------------------------------------------------

# Every fault is listed in the session's log, and the count goes to the report.
set open_nets [check_wiring -verbose]
