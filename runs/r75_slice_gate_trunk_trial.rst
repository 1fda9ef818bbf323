Clock gates off their own trunk, a slice trial (r75)
====================================================

Cause
-----

The routed slice of run r72 spreads its register and memory clock arrivals
over 158.0 ps at SS and 168.9 ps at FF, timed alone on its final database
with its own parasitics. With placement parasitics the same tree spreads
81.3 ps at the tree stage and 80.4 ps after hold repair, so about half of
the spread comes with routing. Three tails make it up:

- bank 3's memory clock net (``clknet_memory_15``) is routed 124 um long
  against 35 to 50 um for the other banks, and its pins arrive 41 ps after
  the next latest sink;
- ``clknet_3_6_0_core_clk_regs`` drives two level-4 buffers and the buffers
  of seven memories, which hang one level above the leaves
  (``memory_clock_advance 1``), and after routing the leaves under it arrive
  45 to 60 ps after the median;
- the tree builder gives the six clock gates a trunk of their own, and
  their 178 registers arrive 11 to 31 ps before the first ungated register.

Trial
-----

A trial change of the tree stage moves the six gates to one buffer of their own, fed from the
nearest first-level register buffer, and removes the emptied trunk
(``clock_gate_level 1``). On a copy of run r72's placed slice it narrowed
the spread after the tree from 80.4 to 74.9 ps at SS and from 87.5 to 71.9
ps at FF, and cut the hold stage's buffers from 907 to 534, but setup after
the tree fell from -17.2 to -25.6 ps (TNS -667 to -2,864 ps).

Run r75 repeated it on the placed slice of run r73 (the RTL of commit
f1b9d88), stage by stage to global route at 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r73 (main flow)
     - Run r75 (gates on a buffer of their own)
   * - After the tree, setup at SS
     - -38.7 ps, TNS -777 ps
     - -42.7 ps, TNS -1,098 ps
   * - Hold stage, register spread with placement parasitics
     - 65.9 ps at SS, 73.9 ps at FF
     - 77.7 ps at SS, 66.9 ps at FF
   * - Hold buffers, hold stage and global route
     - 779 and 1,556
     - 502 and 1,571
   * - Global route, setup at SS and hold at FF
     - -79.7 ps and +19.4 ps
     - -88.9 ps and +4.4 ps
   * - Global-route overflow
     - 0
     - 0

On this RTL the trial widens the spread at SS and loses 9 ps of setup and
15 ps of hold at global route, so it is not taken into the flow, and its script was not kept. The two
routing tails, most of the routed spread, were not tried: routing the
memory clock nets ahead of the signal nets and hanging fewer memories on one
upper net need detailed routing to judge.
