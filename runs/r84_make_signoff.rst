Make signoff on the head's RTL to its end (r84)
===============================================

Run r84 ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record
SIGNOFF_LOCK=`` on a clean clone of commit e0e4656 with an empty build
folder. Before any Rev B step had started, the clone was brought to commit
9bedb2f, whose only change is the Rev B top's buffer session (sizing aims at
the 10 ps setup margin instead of 0). Every step ran in the one call, and
every level of both revisions was built from its sources and signed off.
The call took 322 min 21 s and ends with these verdicts in
``build/signoff/steps.txt``, each failure one of the listed own checks::

    slice-build pass 6504 s          revb-slice-build pass 2802 s
    slice-signoff pass 2608 s        revb-slice-signoff pass 2131 s
    top-build pass 4978 s            revb-top-build pass 1260 s
    top-signoff pass 3683 s          revb-top-signoff pass 3673 s
    bench-figures pass 0 s           revb-clock-tree FAIL 391 s
    check-layout-slice FAIL 49 s     revb-flat-timing FAIL 2532 s
    check-layout-top pass 3 s        revb-check-layout-slice FAIL 46 s
    clock-tree FAIL 397 s            revb-check-layout-top pass 2 s
    flat-timing FAIL 2219 s          revb-scan-slice pass 120 s
    scan-slice pass 113 s            revb-scan-top pass 490 s
    scan-top pass 500 s
    scan-hold-top pass 913 s
The slice RTL is commit 7aa2931's, with the five mends listed in the README,
and the bench is commit cecd9f1's, with run enqueue_race.

Rev A
-----

Both levels repeated run r81 figure for figure (same thread counts):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - Placement, after repair, SS
     - -28.6 ps, TNS -415.8 ps
     - -35.7 ps, TNS -163.5 ps
   * - Global route, SS
     - -97.3 ps, overflow 0 (1,629 s)
     - -21.4 ps, overflow 0 (1,286 s)
   * - Detailed route
     - 0 markers, 1,844 s, 24.8 GB at 12 threads
     - -141.8 ps extracted, 0 markers, 2,317 s, 17.5 GB at 8 threads
   * - ECO stage
     - setup +10.0 ps at SS, hold +10.5 ps at FF
     - setup +4.0 ps at SS, hold +9.6 ps at FF, 240 instances touched
       (1.34%), SLVT 1.01%
   * - Build step
     - 6,504 s
     - 4,978 s

Sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF
     - Other
   * - ``esch_slice``
     - SIGNOFF PASS, 28 checks (2,608 s)
     - +10.0 / +10.5 ps
     - drop 0.88%, port register skew 27.5 ps, clock pin slew 33.6 ps,
       mutants 26 of 30 and 18 of 20, lines 99.9%, branches 99.8%
   * - ``esch``
     - SIGNOFF PASS, 30 checks (3,683 s)
     - +4.0 / +9.6 ps
     - drop 1.89%, port register skew 51.7 ps, clock pin slew 26.1 ps,
       mutants 28 of 30 and 16 of 20, lines and branches 99.9%

Rev B
-----

The slice's round repeated run r81's: 1,036 instances resized (1.55%),
SIGNOFF PASS ``esch_slice_revb`` with 30 checks (2,131 s), setup +10.1 ps
at SS and hold +6.9 ps at FF at 1,066.667 ps.

The top's rounds, with the router's copy two clips wide (commit 36fb397),
the leaf load swaps' procedure restored (commit b54666a) and the sizing
margin of commit 9bedb2f:

.. list-table::
   :header-rows: 1

   * - Session
     - Round 1
     - Round 2
   * - After the threshold swaps
     - -21.8 ps, hold +10.1 ps
     - +6.9 ps, hold +10.2 ps
   * - After sizing
     - -12.2 ps, 10 cells resized
     - +6.9 ps, none
   * - Long nets moved to M4 to M7
     - 13 (16 in run r81's round 1)
     - 5, each already moved in round 1
   * - Route of the round's nets
     - 25 nets, 0 markers
     - 7 nets, 0 markers
   * - After extraction and the second setup pass, SS
     - +6.3 ps (94 leaf load swaps)
     - +2.7 ps (0 leaf load swaps)
   * - Hold at FF
     - +9.7 ps
     - +10.2 ps
   * - Instances touched
     - 268 (1.49%)
     - 2 (0.01%)

The copies of run r81 had read -2.0 ps after round 1 and -2.6 ps after
round 2, with sizing aimed at 0. Aimed at the margin, round 1's sizing
still leaves the worst path at -12.2 ps but resizes the paths between 0 and
10 ps as well, and those were the paths that extraction had put below 0.
Round 2 moves 5 nets that round 1 had already put on M4 to M7, because the
promotion picks every long net on a path under the margin, and its setup
falls from +6.3 to +2.7 ps. The final database touches 270 instances of
the frozen top (1.50%), SLVT 1.91%.

Rev B's top sign-off (3,673 s)::

    setup_slack_ns 0.002709, hold_slack_ns 0.010189
    ir_drop_pct 1.968, port_skew_ns 0.0515, clock_slew_ps 26.1
    mutants 27 of 30, 16 of 20 in control logic
    SIGNOFF PASS esch_revb: 31 passed; not applicable: antenna, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figure
   * - check-layout-slice, both revisions
     - fail, as listed
     - utilization 54.75% against 52% within 2 points; chains of 608 and
       609 flops
   * - check-layout-top, both revisions
     - pass
     - SLVT 1.01%, channels, orientation, pin sides
   * - scan-slice, scan-top, scan-hold-top, and Rev B's scan-slice and
       scan-top
     - pass
     -
   * - clock-tree, both revisions
     - fail, as listed
     - registers spread over 138.6 ps at SS and 129.2 ps at FF, against
       111 ps and 106.7 ps
   * - flat-timing, Rev A
     - fail, as listed
     - func setup -4.0 ps at SS (TNS -36.8 ps), from ``pause2_data[5]`` to
       ``u_pause.u_bank1.message_quanta[5]``; across the slice boundaries
       +1.7 ps; hold at FF +9.6 ps; the shift mode passes
   * - flat-timing, Rev B
     - fail, as listed
     - func setup -6.5 ps at SS (TNS -27.3 ps), from ``pb1_enq_valid`` to
       ``u_slice1/u_ingress.message[55]`` across the slice boundary; hold
       at FF +6.9 ps; the shift mode passes
   * - bench-figures
     - pass
     -

The clock-tree table at SS::

    top       registers  core_clk     2174     548.5     625.7     633.5     720.1      86.7
    u_slice0  registers  core_clk     4895     527.9     615.6     619.9     715.4      95.5
    u_slice1  registers  core_clk     4895     565.2     652.2     663.1     758.6      95.5
    FAIL core_clk arrivals at the registers spread over 138.6 ps at slow, over 111 ps

The worst flat path starts at an input port whose delay counts from the
register nearest the flat block's mean clock arrival (676.1 ps at SS),
which the slices' registers set, while its capturing register is clocked at
602.7 ps. It is the cause listed under ``flat_timing``.

The layout picture of the top (``make top-picture``) is byte for byte the
one of run r81 (``runs/r81_top_final.png``).
