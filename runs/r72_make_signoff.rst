make signoff on the slice's port register swaps (r72)
=====================================================

Run r72 ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record
SIGNOFF_LOCK=`` on a clean clone of commit 164330a. The build folder was
seeded with run r70's. The slice's ECO stage had changed (the port
registers' clock branches swapped within 40 ps of their mean), so the slice
was rebuilt from that stage on, and the top and both Rev B chains after it.
The clone was lost with the machine after the run, and with it the figures
that ``--record`` wrote, so ``runs/signoff.csv`` still holds run r70's.

Slice ECO stage::

    swapped 436 (resized to another threshold flavour only)
    touched 436 of 67250 instances (0.65%)
    slow max worst slack 9.5
    fast min worst slack 9.2

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - slice-build (from the ECO stage), top-build
     - pass
     - 1,220, 3,236
   * - slice-signoff
     - SIGNOFF PASS esch_slice, 28 passed
     - 1,552
   * - top-signoff
     - SIGNOFF PASS esch, 30 passed
     - 2,682
   * - revb-slice-build, revb-top-build
     - pass
     - 2,164, 689
   * - revb-slice-signoff
     - SIGNOFF PASS esch_slice_revb, 30 passed
     - 1,644
   * - revb-top-signoff
     - SIGNOFF PASS esch_revb, 31 passed
     - 2,691
   * - check-layout-slice, revb-check-layout-slice
     - FAIL, utilization 54.95% (listed)
     - 36, 38
   * - check-layout-top, revb-check-layout-top, scans, bench-figures
     - pass
     -
   * - clock-tree, revb-clock-tree
     - FAIL, 207.6 ps at SS and 194.8 ps at FF (listed)
     - 277, 282
   * - flat-timing, revb-flat-timing
     - FAIL in func at SS, the other three sessions pass
     - 1,680, 1,849

Flat timing::

    FAIL setup func slow WNS -7.6 ps TNS -207.4 ps, worst slack -7.6 ps
    FAIL setup func slow across slice boundaries: worst slack -5.1 ps, pb0_deq_ready to u_slice0/u_decision.removed_soon$_SDFF_PN0_/D
    (Rev B) FAIL setup func slow WNS -10.8 ps TNS -257.2 ps, worst slack -10.8 ps
    (Rev B) FAIL setup func slow across slice boundaries: worst slack -5.9 ps, pb1_enq_valid to u_slice1/u_ingress.message[5]$_DFFE_PP_/D

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - esch_slice
     - esch_slice_revb
     - esch
     - esch_revb
   * - Setup, SS (ps)
     - +9.5
     - +9.8
     - +5.9
     - +10.3
   * - Hold, FF (ps)
     - +9.2
     - +7.3
     - +10.1
     - +6.6
   * - Port register skew, SS (ps)
     - 49.7
     - 49.7 (limit 53.3)
     - 36.3
     - 36.3
   * - Static IR drop
     - 0.88%
     - 0.90%
     - 1.88%
     - 1.96%
   * - Cells touched against Rev A
     -
     - 869 resized
     -
     - 228 resized, 3 moved, 9 nets routed again

Every level of both revisions gives SIGNOFF PASS. The block is not signed
off: flat timing fails where release 1.1 passed, and clock arrival spread
and slice utilization fail as listed. The flat misses were not analysed in
this run.
