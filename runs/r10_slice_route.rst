Slice clock tree, routing and GDS (r10)
=======================================

Run r10 took the placed slice of run r07 (RTL of commit 0008a0a, unchanged
since) through the clock tree, repair, routing, fill and GDS with the stages
of commit 0c71baa. The stages up to and including global routing and the
final stage ran at 4 threads, detailed routing at 8, with
``make slice-gds NUM_CORES=4 SLICE_CORES_droute=8``.

The tree builder's obstruction handling put every level of the register tree
on the core's south edge, up to 120 um from the leaves it drove, which gave
120 ps of skew between branches. It is now off, with clusters of 25 sinks
within 50 um. The 21 memories are taken off the tree and get a buffer each,
driven from the net above the nearest leaf buffer, so that they are clocked
one level ahead of the registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS (ps)
     - Runtime (s)
   * - clock tree, before repair
     - -86.6
     - -44,871
     - -62.0 (SS)
     - 57
   * - setup repair, SS alone
     - -36.5
     - -1,187
     - not read
     - 1,423
   * - hold repair, SS and FF
     - -38.3
     - -1,328
     - 25.7 (SS), 10.0 (FF)
     - 145
   * - global route and repair
     - -71.7
     - -4,708
     - 28.2 (SS)
     - 2,217
   * - detailed route
     - not read
     - not read
     - not read
     - 4,693
   * - extracted, final
     - -67.5
     - -4,672
     - 30.2 (SS), -30.8 (FF)
     - 277

Lines from the reports::

   [INFO RSZ-0032] Inserted 1017 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 14572 um^2 52% utilization.
   Total          3112384        904984           29.08%             0 /  0 /  0

Global routing needed 9 extra iterations and ended without overflow, at 29%
of the resources. Detailed routing took 5 passes from 21,387 markers to none.
The worst setup path runs from the ingress's activation register through the
collision compares into the write-back entries, about 30 levels, launched
from a leaf that is clocked about 70 ps after the capturing one. Hold at the
fast corner misses by 30.8 ps on 15 endpoints, and 20 nets are over the
0.32 ns slew limit by up to 29 ps. Neither has been repaired after routing.

Picture: ``r10_slice_final.png`` (fill in green).
