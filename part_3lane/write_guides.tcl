# ----------------------------------------------------------------------
# write_guides.tcl - route guides of a globally routed stage
# ----------------------------------------------------------------------

read_db $::env(GUIDE_DB)
write_guides $::env(GUIDE_OUT)
