make signoff for release 1.0 (r56)
===================================

Run r56 is ``make signoff SIGNOFF_JOBS=3`` on a clean clone of commit
5b10951, the first commit whose sources carry the top's second Rev B round.
The clone's build folder held run r50's databases, built there from an empty
folder by the same flow scripts. The content stamps kept every build stage
of the slice and of the Rev A top, since their sources did not change. They
sent Rev B's top through its rounds again and every sign-off step and own
check through a new run, since the sources of each step include ``eco/``.
The run took 3 hours 46 minutes beside trial runs.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - slice-build, revb-slice-build, top-build (stamps unchanged)
     - pass
     - 2, 2, 3
   * - slice-signoff
     - SIGNOFF PASS esch_slice, 28 passed
     - 1,664
   * - check-layout-slice
     - FAIL, utilization 54.41% (listed); SLVT 0.85%, channels pass
     - 61
   * - scan-slice
     - pass
     - 86
   * - revb-check-layout-slice
     - FAIL, utilization 54.41% (listed); SLVT 2.11%
     - 71
   * - check-layout-top
     - pass, SLVT 1.14%
     - 3
   * - scan-top
     - pass
     - 511
   * - revb-top-build (rounds 1 and 2, views)
     - pass
     - 2,671
   * - revb-slice-signoff
     - SIGNOFF PASS esch_slice_revb, 30 passed
     - 3,243
   * - revb-check-layout-top
     - pass, SLVT 2.25%
     - 3
   * - scan-hold-top
     - pass
     - 1,064
   * - revb-scan-slice, revb-scan-top
     - pass
     - 105, 597
   * - top-signoff
     - SIGNOFF PASS esch, 30 passed
     - 4,502
   * - bench-figures
     - pass (frames_per_cycle and search_tokens_wakeup open, as listed)
     - 0
   * - clock-tree
     - FAIL, 158.9 ps at SS and 141.0 ps at FF against 111 ps (listed)
     - 410
   * - flat-timing
     - FAIL in func at SS (-8.4 ps), its three other sessions pass
     - 3,093
   * - revb-top-signoff
     - SIGNOFF PASS esch_revb, 31 passed
     - 7,048
   * - revb-clock-tree
     - FAIL, 158.9 ps at SS and 141.0 ps at FF against 106.7 ps (listed)
     - 393
   * - revb-flat-timing
     - FAIL in func at SS (-16.2 ps), its three other sessions pass
     - 2,588

``make signoff`` exits non-zero, as it must while an own check fails.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - esch_slice
     - esch_slice_revb
     - esch
     - esch_revb
   * - Period (ns)
     - 1.111
     - 1.0667
     - 1.111
     - 1.0667
   * - Setup slack, SS (ps)
     - +10.1
     - +9.2
     - +7.2
     - +10.4
   * - Hold slack, FF (ps)
     - +6.8
     - +6.7
     - +10.3
     - +10.3
   * - Static drop, VDD and VSS
     - 0.86%, 0.88%
     - 0.89%, 0.90%
     - 1.52%, 1.87%
     - 1.58%, 1.94%
   * - Port register skew, SS (ps)
     - 19.2
     - 19.2
     - 32.3
     - 32.3
   * - Clock pin slew, TT (ps)
     - 37.6
     - 37.6
     - 25.8
     - 25.8
   * - Mutants (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Power (mW)
     - 137.3
     - 141.7
     - 578.2
     - 596.4

The slice and the Rev A top are run r50's databases, so their figures repeat
that run's. Rev B's top now reaches its figures in round 1, because the
round's scripts promote the long nets of paths under the margin to M4 to M7
since run r55: round 1 touched 211 instances (1.14%) and ended at +10.4 ps
at SS and +10.3 ps at FF, and round 2 found nothing to do (0 instances).
Its sign-off run passed DRC, LVS, the frozen logic, pins, outline and clock
tree, and equivalence to the synthesized netlist (2,183 registers, 848
outputs and 782 macro inputs).

.. figure:: r56_revb_top_final.png

   Rev B's top after its last round (the layout picture of the routed DEF
   with the slice's abstract).

Own checks that fail
--------------------

Three are listed misses, and the flat timing misses are explained in run r58.

* Slice utilization 54.41% against 52% within 2 points, both revisions
  (pending row ``slice_utilization``).
* Clock arrival at the registers of both levels, 158.9 ps at SS and 141.0 ps
  at FF, against 111 ps at Rev A and 106.7 ps at Rev B (pending row
  ``clock_arrival_spread``).
* The bench's one_frame (0.520) and token_wakeup (0.012) rates (pending rows
  ``frames_per_cycle`` and ``search_tokens_wakeup``).
* Flat timing of Rev A at SS in functional mode::

     FAIL setup func slow WNS -8.4 ps TNS -8.4 ps, worst slack -8.4 ps
     FAIL setup func slow across slice boundaries: worst slack -8.4 ps, pb3_deq_ready to u_slice3/u_decision.removed_soon$_SDFF_PN0_/D

  Run r58 traced it to the slice's views, which leave the slice's derates
  out and assume a sharp input edge, so the top's sign-off read the same pin
  at +35.2 ps. The fix is on a branch and not in this release.

The lock check is not applicable in the clone, which has no locked copy
beside it. ``signoff lock`` in the project's checkout, whose ``signoff/``
folder is the same, gives LOCK PASS.

What this run does not show
---------------------------

The top was not built from synthesis in this call. Run r50 built it from an
empty folder with the same scripts, and run r58 showed that a second build
can give another top, because the placer's mirroring step gives one of two
results at 4 threads.
