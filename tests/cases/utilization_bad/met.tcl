# A routed window that every slice meets, while the row stays listed: the
# utilization item must fail, because the row must then leave the list.
source flow/slice/settings.tcl
set utilization_routed {0.0 100.0}
