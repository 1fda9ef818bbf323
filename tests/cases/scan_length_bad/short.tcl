# A chain limit that every slice exceeds, with no pending row: the scan item
# must fail.
source flow/slice/settings.tcl
set scan_chain_limit 500
