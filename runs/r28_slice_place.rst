Slice placed with the B3 fix (r28)
==================================

Run r28 synthesized and placed the slice with the command buffer's report of
removals (the rest of review case B3), in the present outline and with the
flow of this revision's parent (``make slice-place NUM_CORES=4``, clean build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20 (RTL 146f2c3)
     - Run r28
   * - Cells at synthesis
     - 53,637
     - 53,333
   * - Area at synthesis, with macros
     - 13,460 um2
     - 13,446 um2
   * - Flops
     - 4,466
     - 4,475
   * - Utilization after repair (floorplan check)
     - 52%
     - 51.6%
   * - Setup WNS at placement, SS
     - -33.8 ps
     - -42.7 ps
   * - Setup TNS at placement
     - -66 ps
     - -3,893 ps

The worst path runs from the configuration port's auxiliary E-CID register
(``u_config.aux_ecid[4]``) into the decision's stay test
(``u_decision.self_ok``), the one-cycle loop that sets the clock; the removal
report adds one term to the packet-count compare there. The slack is inside
the specification's 5% of the period for placement, but the total grew from
-66 ps to -3,893 ps, and the routed slice must recover it.

The seed sweep (``tests/seeds/run.sh``, ``NUM_CORES=3``) passed 200 of 200
runs on this RTL: one_busy and one_frame at seeds 1 to 50, at 1.111 ns and
1.0667 ns. One_frame passes functionally there and stays at 0.520 frames per
cycle (review case S3).
