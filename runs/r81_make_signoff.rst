Make signoff on the head's RTL from an empty build folder (r81)
===============================================================

Run r81 ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record
SIGNOFF_LOCK=`` on a clean clone of commit 8e99e46 (slice RTL of commit
7aa2931), with an empty build folder on a new machine, so every stage of
both levels was built from its sources. The top's ECO stage stopped on
router markers. The clone was brought to commit 1e72026, whose changes touch
the top's hold session, the bench's two standalone runs and documents, and
a second call went on from the saved stages.

Slice
-----

The slice repeated run r77's placement exactly (-28.6 ps, TNS -415.8 ps)
and tree (-45.6 ps, hold +9.7 ps at FF), then differed from run r78 at
global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - Placement, after repair
     - -28.6 ps, TNS -415.8 ps
     -
     - 58,705 cells at synthesis
   * - After the tree
     - -45.6 ps
     - +9.7 ps
     -
   * - Global route
     - -97.3 ps
     - +16.8 ps
     - overflow 0, 1,874 s (run r78: -87.5 ps)
   * - Detailed route
     - 
     - 
     - 0 markers, 2,067 s, 25.2 GB at 12 threads
   * - ECO stage
     - +10.0 ps
     - +10.5 ps
     - threshold swaps, then 9 hold buffers routed with no marker
   * - Sign-off (2,006 s)
     - +10.0 ps
     - +10.5 ps
     - SIGNOFF PASS esch_slice, 28 checks; drop 0.88%, port register skew
       27.5 ps, clock pin slew 33.6 ps, mutants 26 of 30 and 18 of 20
   * - Rev B round 1, sign-off (2,101 s)
     - +10.1 ps
     - +6.9 ps
     - 1,036 instances resized (1.55%), SIGNOFF PASS esch_slice_revb, 30
       checks

``make check-layout-slice`` fails on the listed utilization (54.75%, cells
with taps 7,927 um2) and reports the listed chains of 608 and 609 flops;
``make scan-slice`` passes at both revisions.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement
     - -35.7 ps, TNS -163.5 ps
     - +49.4 ps at SS
     -
   * - After the tree
     - -100.1 ps
     - +13.7 ps at FF
     -
   * - Global route
     - -21.4 ps
     - -13.3 ps at FF
     - overflow 0, 1,157 s
   * - Detailed route
     - -141.8 ps (extracted)
     - -48.1 ps at FF
     - 0 markers, 2,296 s, 17.3 GB at 8 threads
   * - ECO stage, threshold swaps and slice alignment
     - -17.9 ps
     - +35.3 ps at SS
     - slices 0, 2 and 3 at -2.2, -1.3 and +23.5 ps from the middle of the
       top's registers at SS, slice 1 left at +40.5 ps (its inputs at -17.9
       ps)
   * - ECO stage, buffer session
     - -25.1 ps after the swaps on the sign-off SDC
     -
     - no stacked buffer found, 3 cells resized and 2 moved, 8 nets routed
   * - ECO stage, second setup session
     - +5.1 ps
     -
     - 190 instances touched (1.06%), SLVT 1.01%
   * - ECO stage, hold swaps
     -
     - -25.0 ps at FF
     - 45 swaps to the SRAM threshold

Hold was left on two scan shift inputs, ``u_fanout1/time_now[11]`` and
``u_pause.u_bank0.message_now[4]``, whose capture clocks arrive up to 117 ps
after their launch (346.1 ps against 463.2 ps at FF). ``repair_timing
-hold`` mended both with 5 buffers, placed beside their loads among about
30 hold buffers of the routing stages in ``u_fanout1``. Their routes left
shorts, so the stage stopped::

    eco: 10 nets to route, 0 routed nets near the changed cells keep their guides
    eco: 0 nets unrouted, 3 router markers
    Error: eco_hold.tcl, 57 eco: the detailed route left 0 nets unrouted and 3 markers

The hold session was run again on copies of the database at 7 threads:

.. list-table::
   :header-rows: 1

   * - Variant
     - Markers
   * - shared ECO route (as in the stage)
     - 3 shorts
   * - trimmed copy of ``eco/route.tcl``
     - 11
   * - either route, three free sites on each side of a new buffer
     - 4
   * - shared route, three free sites, each buffer started 8 um west
     - 0, hold +10.0 ps
   * - shared route, three free sites, each buffer started 8 um east
     - 0, hold +10.0 ps

Commit 1e72026 takes the last. The second call ran the whole ECO stage
again on it::

    eco: 0 nets unrouted, 0 router markers
    eco: hold 10.0 ps after the hold buffers, before extraction
    touched 240 of 17973 instances (1.34%)
    SLVT share 1.01% of the cells
    slow max worst slack 4.0
    fast min worst slack 9.6

The buffer session's stacked-buffer step, added in commit 8e99e46 for run
r79's scan output path, found no stacked buffer on this top.

The top's sign-off on it (3,063 s)::

    setup_slack_ns 0.004023, hold_slack_ns 0.009633
    ir_drop_pct 1.894, port_skew_ns 0.0517, clock_slew_ps 26.1
    mutants 28 of 30, 16 of 20 in control logic
    SIGNOFF PASS esch: 30 passed; not applicable: frozen, antenna, faults, record

``make check-layout-top``, ``make scan-top`` and ``make scan-hold-top``
pass.

Rev B's top
-----------

Round 1 on the top above, at 1,066.667 ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at FF
     - Other
   * - Before the round
     - -31.4 ps
     -
     -
   * - Threshold swaps
     - -21.8 ps
     - +10.1 ps
     - 140 instances (0.78%)
   * - Sizing and long nets
     - -12.2 ps
     -
     - 8 cells resized, 6 moved; 10 nets routed globally after
       legalization, 16 long nets moved to M4 to M7

The round's route in the trimmed copy left 9 markers on its own nets,
shorts and spacing on M4 and M5 between the moved long nets (for example
``net3349`` against ``net1994`` on M5 near x = 266.8 um), and the round
stopped::

    eco: 25 nets took new wires, 0 of them had wires before
    eco: 0 nets unrouted, 9 router markers on the round's nets and cells, 0 on objects that the round left alone
    Error: top_buffer.tcl, 64 eco: the detailed route left 0 nets unrouted and 9 markers

Rev B's top, its sign-off, the clock arrival and flat timing checks of Rev
B and Rev B's top scan runs were therefore not run in the run.

The round's sessions were then run by hand on copies of the databases, at
4 threads, with the sources of the run's commit and one change each:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - router's copy two clips (42 gcells) wide, commit 36fb397
     - 25 nets routed, 0 markers
   * - the same, next sessions
     - the setup session stopped on ``invalid command name
       "esch_top_instance_slack"``: the leaf load swaps call a procedure
       that left ``flow/top/eco_clock.tcl`` in commit 36f5586
   * - the procedure restored beside its caller, commit b54666a
     - 94 leaf load swaps, round 1 at setup -2.0 ps at SS and hold +9.7 ps
       at FF, SLVT 1.91%

Round 2 on that round 1, run the same way, read +1.7 ps after sizing, moved
5 long nets (83 to 114 um between their pins) to M4 to M7, and after
extraction and its second setup pass (1 swap) reads::

    slow max worst slack -2.6
    fast min worst slack 10.2

Rev B's top therefore misses setup by 2.6 ps at SS at 1,066.667 ps and was
not built to its final database.

Not finished when this record was written: the clock arrival and flat
timing checks of Rev A, which had just started after the top's sign-off.
Not run: Rev B's top, its sign-off and its own checks.
