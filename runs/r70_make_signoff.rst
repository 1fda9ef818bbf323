Top on the mended slice, and make signoff (r70)
===============================================

Run r70 builds the top on run r69's slice views, runs Rev B's rounds on both
levels, and judges everything with ``make signoff SIGNOFF_JOBS=3
SIGNOFF_RECORD=--record SIGNOFF_LOCK=`` on a clean clone of commit 31ada71.
The clone's build folder was seeded with run r69's slice (built from
synthesis in a clean clone of db54a9a, whose RTL and flow files equal the
head's). Every slice stage kept its content stamp, the views were written
again with the same content, and the top was built from synthesis at 8
threads. The sign-off runs went side by side, without the lock, since the
machine had the memory for them.

Top
---

The first build of the top (commit 8eda161, 3,245 s) read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement
     - -8.1 ps, TNS -38.0 ps
     - +47.9 ps at SS
     -
   * - After the tree
     - -163.8 ps
     - +14.9 ps at FF
     -
   * - Global route
     - -5.0 ps
     - +29.8 ps at FF
     - overflow 0
   * - Detailed route
     - -130.7 ps (extracted)
     - -0.0 ps at FF
     - 1,760 s, 17.4 GB at 8 threads, 0 markers
   * - ECO stage
     - -6.7 ps
     - +10.1 ps at FF
     - 234 instances swapped (1.30%)

The miss was ``pb1_enq_valid`` into slice 1. The ECO stage aligns each
slice's registers to the middle of the top's. Slice 1 arrived 52.7 ps late at
SS, and five swaps in front of its clock pin brought it to -2.0 ps. The
capture at its input pins moved 55 ps earlier with it, while the port path
was already on SLVT buffers that no swap could speed up::

        1   19.7   27.0   61.6 1257.5 ^ wire8110/Y (BUFx12f_ASAP7_75t_SL)
                   58.8   17.2 1274.7 ^ u_slice1/pb_enq_valid (esch_slice)
                        -206.0 1268.0   library setup time
                                 -6.7   slack (VIOLATED)

The alignment now follows the setup swaps, which run again after it, and it
keeps a choice of flavours only if the worst setup slack at the slice's
inputs stays at the 10 ps margin, or where it was when that is less. On the
same routed top (commit c50c50f):

.. list-table::
   :header-rows: 1

   * - Slice
     - Offset from the middle, SS, before
     - After, alignment first
     - After, alignment after the swaps with the floor
     - Input setup slack before and after
   * - u_slice0
     - +25.0 ps
     - +0.6 ps
     - +0.6 ps
     - 31.3 to 11.5 ps
   * - u_slice1
     - +52.7 ps
     - -2.0 ps
     - +38.0 ps
     - 21.7 to 10.2 ps
   * - u_slice2
     - +20.9 ps
     - -1.4 ps
     - -1.4 ps
     - 40.3 to 22.0 ps
   * - u_slice3
     - +53.0 ps
     - -1.8 ps
     - +43.6 ps
     - 18.5 to 11.9 ps

After the stage the top reads setup +4.7 ps at SS and hold +10.1 ps at FF
in its own final report, with 234 instances swapped (1.30%) and SLVT at 0.89%
of the cells. This top is the one that sign-off judged below.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - slice-build, revb-slice-build (stamps unchanged), top-build (GDS only)
     - pass
     - 2, 2, 24
   * - revb-top-build (two rounds)
     - pass
     - 1,170
   * - slice-signoff
     - SIGNOFF PASS esch_slice, 28 passed
     - 2,439
   * - top-signoff
     - SIGNOFF PASS esch, 30 passed
     - 3,581
   * - revb-slice-signoff
     - SIGNOFF FAIL esch_slice_revb: 29 passed, clocks failed (port skew 55.1 ps at SS against 53.3 ps)
     - 2,478
   * - revb-top-signoff
     - SIGNOFF FAIL esch_revb: 30 passed, levels failed (the Rev B slice's report)
     - 3,516
   * - check-layout-slice, revb-check-layout-slice
     - FAIL, utilization 54.95% (listed)
     - 57, 62
   * - check-layout-top, revb-check-layout-top
     - pass
     - 3, 4
   * - scan-slice, scan-top, scan-hold-top, revb-scan-slice, revb-scan-top
     - pass
     - 99, 621, 1,177, 124, 528
   * - bench-figures
     - pass (frames_per_cycle and search_tokens_wakeup open, as listed)
     - 1
   * - clock-tree, revb-clock-tree
     - FAIL, 207.6 ps at SS and 194.8 ps at FF against 111 ps and 106.7 ps (listed)
     - 302, 313
   * - flat-timing, revb-flat-timing
     - FAIL, setup in func at SS: -7.8 ps, TNS -221.3 ps (Rev A) and -10.7 ps, TNS -247.9 ps (Rev B); the other three sessions pass
     - 1,621, 1,751

``make signoff`` exits non-zero, as it must while a check fails.

Sign-off figures
----------------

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
     - 56.6 (55.1 from the mean, limit 55.6)
     - 56.6 (55.1 from the mean, limit 53.3)
     - 36.3
     - 36.3
   * - Clock pin slew, TT (ps)
     - 32.3
     - 32.3
     - 24.0
     - 24.0
   * - Static IR drop
     - 0.88%
     - 0.90%
     - 1.88%
     - 1.96%
   * - Power (mW)
     - 137.8
     - 142.1
     - 580.1
     - 598.4
   * - Cells touched against Rev A
     -
     - 871 resized
     -
     - 228 resized, 3 moved, 9 nets routed again
   * - Utilization
     - 54.95%
     - 54.95%
     - 71.7%
     - 71.7%

The record check compares nothing in a ``--record`` run, which wrote these
figures to ``runs/signoff.csv``.

Rev B's slice
-------------

Rev B keeps Rev A's clock tree, and its port register skew limit is 5% of
its period, 53.3 ps. The mended slice's tree puts ``now[4]`` and the other
registers of its leaf 55.1 ps after the mean of the 276 port registers at SS,
within Rev A's 55.6 ps and over Rev B's. Release 1.1's slice met both. The
slice's ECO stage now brings the clock branches of its port registers within
40 ps of their mean before the setup swaps, by the same branch swaps that the
top uses, with the scan enable and the reset bypass left out of the port
traversal because functional mode holds them low (commits d0539a0 and
164330a). Run r71 gives the result on this slice.

ECO scripts
-----------

Every ECO session of release 1.1 changed this layout: the slice's ECO stage
433 instances (run r69), the top's 234, Rev B's slice round 871, and Rev B's
top round 1 225 swaps, 4 resized and 3 moved cells and 6 nets of paths under
the margin routed again on M4 to M7, and its round 2 3 swaps. None is left
out of the build.

Not done
--------

The clock arrival spread grew from release 1.1's 109.2 ps at SS and 122.5 ps
at FF: each mended slice's own registers spread 160 ps at SS and 168 ps at
FF, and slices 1 and 3 stay 38 and 44 ps after the middle of the top's
registers, where the setup floor stops their alignment. The cause of the
wider spread inside the slice was not analysed.
