# A placed window that no slice meets, with no pending row: the utilization
# item must fail.
source flow/slice/settings.tcl
set utilization_placed {10.0 20.0}
