source flow/handoff/common.tcl
set level $::env(ESCH_LEVEL)

# The constraints are read on the extracted layout at the slow corner and
# written out resolved, so that the copy needs none of the project's scripts.
handoff_open $level slow
handoff_read_timing $::env(ESCH_SDC)
write_sdc -no_timestamp $::env(ESCH_SDC_OUT)
