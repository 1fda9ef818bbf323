make signoff on the fifth mend (r73)
====================================

Run r73 ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record
SIGNOFF_LOCK=`` on a clean clone of commit f1b9d88, from an empty build
folder. Its RTL chooses each visit of the background pass from a registered
guess of the head in the visit cycle (the fifth mend), and the run built the
slice and the top from synthesis at the recorded thread counts. The make
that drives the steps was stopped by mistake at 20:25, after the slice's
sign-off, the top's build and Rev B's slice build; the steps then running
went on to their end, and no later step was started.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement, after repair
     - -25.8 ps, TNS -1,330 ps
     -
     - commit 164330a: -19.5 ps, TNS -2,583 ps
   * - After the tree
     - -38.7 ps, TNS -777 ps
     - +13.6 ps at SS
     - 779 hold buffers
   * - Global route
     - -79.7 ps
     - +19.4 ps at FF
     - overflow 0, 1,556 hold buffers
   * - Detailed route
     - -82.4 ps (extracted)
     - +4.1 ps at FF
     - 2,143 s, 25.2 GB at 12 threads, 0 antenna violations
   * - ECO stage
     - +10.1 ps
     - +7.4 ps at FF
     - 530 instances swapped (0.79%), SLVT 0.78%; port registers from 290.6 to 356.4 ps, no clock swap needed

The routed slice reads 54.68% utilization (cells with taps 7,908 um2,
listed) and has 4,870 scan flops in chains of 608 and 609 (listed).

The slice's sign-off failed on one goal::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_decisions_per_cycle: 0.999 (at least 1)
    SIGNOFF FAIL esch_slice (not signed off): 27 passed; failed: goals

Bench run workload read 0.999 decisions per cycle at 1.111 ns with seed 0.
The registered guess missed an entry pushed in the cycle before, so with a
queue of one or two entries the pass guessed the head that was leaving and
an overdue visit held a few pops. Commit 0c93fc3 takes the push into the
guess (1.000 at both periods with seeds 0 to 5). Placed in run r76, that
guess put the late pop in front of the push compares and the hash, and the
slice placed at -82.4 ps (TNS -33.5 ns) on the path into ``guess_macro``.
Commit 7aa2931 forms the guess for both outcomes of the pop and lets the pop
only select.

Top and Rev B
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement
     - -8.0 ps, TNS -13.9 ps
     - +48.3 ps at SS
     -
   * - After the tree
     - -79.3 ps
     - +15.5 ps at FF
     -
   * - Global route
     - -28.0 ps
     - +30.0 ps at FF
     - overflow 0
   * - Detailed route
     - -154.9 ps (extracted)
     -
     - 1,967 s, 17.5 GB at 8 threads
   * - ECO stage
     - +8.5 ps
     - +13.4 ps at FF
     - 139 instances touched (0.77%)

The slice alignment left slices 1 and 3 at +68.3 ps and +26.9 ps from the
middle of the top's registers at SS, where the setup floor at their inputs
stopped it (slice 1 from 20.8 to 10.2 ps of input slack).

Rev B's slice round read setup +9.5 ps at SS and hold +6.6 ps at FF with 977
instances touched (1.46%).

The sign-off runs that had started went to their end::

    SIGNOFF FAIL esch (not signed off): 28 passed; failed: levels, goals
            fail esch_slice: build/signoff/esch_slice/report.json says FAIL
            fail bench_decisions_per_cycle: 0.999 (at least 1)
    SIGNOFF PASS esch_slice_revb: 30 passed

Rev B's top build, its sign-off, flat timing, the clock tree check and the
top's scans were not run, and neither was ``--record`` of the passing
figures kept, since the head's RTL is laid out again.
