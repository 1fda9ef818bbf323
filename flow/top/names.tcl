# The balance stage names its delay buffers and their nets after the branch. A gated branch's name holds an
# escaped slash (clkbuf_2_3__f_u_fanout0\/request_clk), and with the slash made an underscore a backslash was left
# before a plain character, on which the SPEF reader stops (run r29). Such a backslash is dropped before any
# parasitics are written or read.
proc esch_top_plain_names {} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set plain [regsub -all {\\([A-Za-z0-9_])} $name {\1}]
    if {$plain ne $name} {
      $object rename $plain
    }
  }
}
