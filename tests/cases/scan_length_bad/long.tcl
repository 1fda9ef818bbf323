# A chain limit that every slice meets, while the row stays listed: the scan
# item must fail, because the row must then leave the list.
source flow/slice/settings.tcl
set scan_chain_limit 1000
