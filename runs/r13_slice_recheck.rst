Slice structure, crossings and gate simulation again (r13)
==========================================================

Run r13 is ``signoff run signoff/esch_slice.toml --only
structure,crossings,gatesim -j 8`` on the routed slice of run r10, with the
configuration of commit 6b0bca3 and the bench of commit 3c3ce22. It checks the
three misses of run r11 that were mended in the configuration and the bench.

All three now pass. The tool reported each as failing only because its
pending row had nothing left under it, and the rows are removed::

   FAIL  structure    7 of 8 items passed, 30 s
           fail pending/*: nothing fails under the pending row esch_slice:structure: remove the row
           note: constant outputs that are listed: 7
           note: unread inputs that are listed: 10
   FAIL  crossings    3 of 4 items passed, 63 s
           fail pending/*: nothing fails under the pending row esch_slice:crossings: remove the row
   FAIL  gatesim      24 of 25 items passed, 386 s
           fail pending/*: nothing fails under the pending row esch_slice:gatesim: remove the row

Gate simulation ran every bench run on the synthesized and the final netlist
from three random starts and from all ones.
