Top mutants with the enqueue case (r80)
=======================================

Run r80 ran ``signoff run signoff/esch.toml --only mutants -j 3`` on commit
09198da's bench and the head's RTL (commit 7aa2931), after the same run on
commit ad960e0's bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught of 30
     - Caught of 20 in control logic
     - Survivors
     - Time
   * - commit ad960e0
     - 27
     - 15
     - 1, 6, 12, 96, 98, 100, 104, 108
     - 1,139 s
   * - commit 09198da
     - 28
     - 16
     - 1, 12, 96, 100, 104, 108
     - 1,372 s

Mutant 98 gives slice 2 a wrong deficit check when an E-CID's enqueue
arrives in the cycle in which it moves from the next register to the
current one. A lone E-CID never takes that path, so the new case in
one_busy runs three E-CIDs of link 2 at quantum field 0 with one frame of
512 to 1,024 bytes at a time, answers 6 to 24 cycles late and the last
commands answered after one cycle. With the mutant, one_busy fails::

    idle E-CID reads deficit -613, though every charge since its enqueue was the true length

at 1.111 ns (-325 at 1.0667 ns), and with seeds 1 to 6. Without it all 32
runs pass at both periods. The case adds about 4 us of simulated time to
one_busy (114 to 118 us at 1.111 ns). Mutant 6 is caught by the same case.

One_busy's short_turns figure read 0.995 at 1.111 ns and 0.992 at 1.0667
ns before the case and 0.992 and 0.995 after it, above the goal of 0.99;
the change was not traced.
