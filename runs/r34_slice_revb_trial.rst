Rev B round 1 on the routed slice of run r31 (r34)
==================================================

Run r34 tried Rev B's first ECO round on a copy of run r31's final slice
(B3 RTL of commit 22e8378). It is a trial of the round's scripts, not Rev B of
this revision, whose slice RTL (S6) is not yet routed. Copies of run r31's
``6_final.odb``, ``6_final.spef``, ``6_final.v``, ``6_final.def``,
``6_final.gds``, ``1_synth.v`` and ``vars.tcl`` were placed in
``build/esch_slice/``, where the Rev B configuration finds the frozen database
and the synthesized netlist, and the worktree paths in ``vars.tcl`` were
changed to this checkout's. Nothing else was changed in the copies. Every
session ran at 3 threads.

The setup session and a first hold session ran under ``make revb-slice``.
The hold swaps were then changed (see below), the hold session was run again,
and the sessions after it were run by hand with the commands of make's recipe.
``make revb-slice`` then wrote the final database and the GDS. The scripts are
those of commit 24793c2. Later commits change comments, log folders and the
make rules around the generated constraints, and leave the slice's Rev B SDC
and the round's sessions as they ran.

Cause
-----

At 1,066.667 ps, run r31's final slice misses setup by 34.2 ps at SS, 44.4 ps
less than its +10.1 ps at 1,111 ps, on the same path
(``u_decision.refill_from[8]`` to ``u_prefetch.s3_word[49]``, mostly LVT
cells)::

   slow max worst slack -34.2
   slow min worst slack 26.3
   fast max worst slack 196.9
   fast min worst slack 7.3
   tns max -9899.31

Fixes
-----

Setup. ``repair_timing -sequence vt_swap`` against Rev B's functional SDC,
with 10 ps of margin, found 1,102 endpoints under the margin. With SS and FF
both loaded it took about 7 s a repair step and was stopped after 60 steps.
With SS alone it closed in 1,510 s::

   [INFO RSZ-0094] Found 1100 endpoints with setup violations.
       final |       0 |     646 |        0 |      0 |     0 |    +0.0% |   10.119 |        0.0 |        0.0 |      0 | u_state_banks.g_bank\[1\].u_ram.u_ram/raddr_in[0]
   [INFO RSZ-0051] Resized 646 instances: 0 up, 0 up match, 0 down, 646 VT
   revb: 265 clock tree cells unchanged
   eco: 646 cells changed master, 70 pairs of masters, each pair compared in size, site, pin and obstruction shapes
   eco: 0 of 63520 nets changed their routing
   eco: 0 open nets, 0 before
   revb: SLVT share 1.59% of the cells

No pin was over its slew limit, so the slew swaps made none.

Hold. Some of the setup swaps put scan flops on SLVT, and the worst hold path
at FF fell from 7.3 ps to 4.4 ps: ``u_prefetch.queue_ecid[2][6]``, now
SLVT, drives the scan input of ``u_decision.refill_age[0]`` with no cell
between them. The hold swaps of the Rev A ECO stage leave flops alone, made 5
swaps and left 4.4 ps, under the 5 ps that the slice keeps for flat timing::

   revb: hold round 1, 5 swaps to SRAM in all, hold 4.4 ps

The sizing and buffer session then started the hold buffers. It was stopped
in ``repair_timing -hold``, before its route, because the route of a handful
of hold buffers on this slice passed 10 GB in run r30. The hold swaps now take scan flops too, and give each cell the
slowest flavour that leaves setup through it above 10 ps (SRAM, R, then L).
In a separate session, moving ``queue_ecid[2][6]`` from SLVT back to LVT kept
40.2 ps of setup at its output and raised that path's hold above the next
one (4.7 ps). The changed session took 822 s and made 19 swaps, 18 of them
scan flops (13 from SLVT to LVT, 4 back to RVT, 1 to SRAM) and one buffer
to SRAM::

   revb: hold round 1, 19 swaps in all, hold 8.2 ps
   eco: 19 cells changed master, 4 pairs of masters, each pair compared in size, site, pin and obstruction shapes
   eco: 0 of 63520 nets changed their routing
   eco: 0 open nets, 0 before

With 10.1 ps of setup and 8.2 ps of hold left, the sizing and buffer session
found nothing to do (``revb: setup 10.1 ps, hold 8.2 ps after the swaps``), so
no cell was added or moved and no net was routed.

Result
------

.. list-table:: Extracted timing with Rev B's functional SDC, one corner a session
   :header-rows: 1

   * - Figure
     - Run r31's final slice (round 0)
     - After round 1 (r34)
   * - setup WNS, SS
     - -34.2 ps
     - +10.1 ps
   * - setup TNS, SS
     - -9,899 ps
     - 0
   * - hold WNS, FF
     - +7.3 ps
     - +8.2 ps
   * - touched instances, round 1
     -
     - 644 of 62,055 (1.04%), limit 4%
   * - SLVT share of the cells
     - 0.55% (run r31)
     - 1.56% (967 of 62,034)

The worst setup path after the round runs from ``u_prefetch.queue_ecid[2][6]``
to ``u_writeback.g_entry[8].word[37]`` and the worst hold path at FF from
``u_config.aux_ecid[1]`` to the scan input of ``u_config.aux_ecid[4]``.
The touched count (``build/esch_slice_revb/reports/round1_touched.rpt``)::

   round against build/esch_slice_revb/round0.odb, shares of the 62055 instances of build/esch_slice/6_final.odb
   added         0   0.00%
   removed       0   0.00%
   resized     644   1.04%
   moved         0   0.00%
   of the resized, 644 are threshold swaps
   ok   touched 644 of 62055 instances of esch_slice (1.04%), limit 4.0% a round
   all rounds: 644 of 62055 instances differ from the frozen database (1.04%)

The 665 swaps of the two sessions touch 644 instances, because some hold
swaps moved a flop back to its frozen flavour. The SLVT share was counted
on the round's database, fill, decap and taps left out.

.. list-table:: Sessions
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - extraction of round 0
     - 76 s
     - 0.6 GB
   * - setup swaps at SS
     - 1,510 s
     - 3.1 GB
   * - hold swaps at SS and FF
     - 822 s
     - 4.4 GB
   * - sizing and buffers (nothing to do)
     - 197 s
     - 3.2 GB
   * - extraction, timing at SS and FF, touched count
     - 62 s, 113 s, 115 s, 10 s
     - 1.9 GB at most
   * - final database
     - 295 s
     - 3.3 GB

The touched count was also seen to fail on its bad case
(``make revb-touched-bad``, ``tests/cases/revb_touched_over.tcl``)::

   FAIL touched 2545 of 62055 instances of esch_slice (4.10%), limit 4.0% a round
   the check rejected the bad case as expected

Sign-off
--------

The whole sign-off run ``signoff run signoff/esch_slice_revb.toml -j 3``
(``--out`` in the build folder) read the round's final database and GDS, run
r31's ``1_synth.v`` as the synthesized netlist and run r31's final database
as the frozen start, all from the copies above, with the RTL and testbench of
commit 7884a22. It took 4,849 s, with a peak of 9.1 GB in one process::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 398 s
   PASS  slack        42 of 42 items passed, 798 s
   PASS  equiv        6 of 6 items passed, 1390 s
   PASS  bench        15 of 15 items passed, 2894 s
   PASS  ir           2 of 2 items passed, 3187 s
   PASS  gatesim      24 of 24 items passed, 3804 s
   FAIL  rtl          4 of 6 items passed, 3823 s
           fail registers: 2494 of 4462 registers' next states differ from the RTL: enqueue_write, ...
           fail macros: 2344 of 2780 macro inputs differ from the RTL: ...
   PASS  drc          3 of 3 items passed, 4403 s
   PASS  mutants      2 of 2 items passed, 4831 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for esch_slice_revb: run once with --record, and commit it
   SIGNOFF FAIL esch_slice_revb (not signed off): 29 passed; failed: rtl, record; not applicable: antenna, levels, faults

The frozen check found no change of logic, pins, outline or clock tree, and
the same 644 resized cells as the project's count (``cells_resized 644``,
nothing added, removed, moved or rerouted). Equivalence with run r31's
synthesized netlist was proved in functional mode. The rtl check fails
because the layout is of the B3 RTL, older than the RTL that the design names,
which has the background pass of review case S6. The record check fails because
``runs/signoff.csv`` has no row for Rev B, and a trial on the B3 RTL was not
recorded there. The figures::

   setup/func/SS 0.010058 ns, u_prefetch.queue_ecid[2][6]$_DFFE_PP_/QN to u_writeback.g_entry[8].word[37]$_DFF_P_/D
   hold/func/FF 0.008249 ns, u_config.aux_ecid[1]$_DFFE_PP_/QN to u_config.aux_ecid[4]$_DFFE_PP_/SI
   slew/func/SS 0 pins over; worst _79470_/Y 0.3195 ns (at most 0.32)
   drop/VDD 0.88943 % (at most 1), 6.23 mV at u_search.u_leaf.u_ram (221.476, 16.08)
   drop/VSS 0.90471 % (at most 1), 6.33 mV at u_state_banks.g_bank[7].u_ram.u_ram (168.61, 92.16)
   mutants 26 of 30 caught, control logic 16 of 20
   period_ns=1.06667 bench_decisions_per_cycle=1 cell_area_um2=7336.1 power_mw=140.76

The bench ran at 1.0667 ns, the period of the Rev B design description.
``make check-layout-slice`` on the round's final database::

   ok   utilization 52.85% (cells with taps 7390 um2, macros 7537 um2, core 28247 um2; cells over the free core 39.1%), target 52.0% within 2.0
   ok   SLVT 1.56% of 62034 cells, 1.93% of 7336 um2, cap 25.0%

The check had failed the two SRAM-threshold cells as having no threshold
suffix, and now counts them as a known flavour (commit 318a36d).
``make revb-slice-abstract`` then wrote the Rev B slice's LEF and its three
Liberty views in 229 s, from Rev A's functional SDC. Written again from Rev
B's, as the rule now does, the views are the same line for line but their
dates.

.. list-table:: Sign-off figures against run r31 at Rev A
   :header-rows: 1

   * - Figure
     - Run r31, 1,111 ps
     - Run r34, 1,066.667 ps
   * - setup, SS, func
     - +10.1 ps
     - +10.1 ps
   * - hold, FF, func
     - +7.3 ps
     - +8.2 ps
   * - VDD drop
     - 0.86%
     - 0.89%
   * - VSS drop
     - 0.88%
     - 0.90%
   * - SLVT share
     - 0.55%
     - 1.56%
   * - cell area
     - 7,336 um2
     - 7,336 um2

The top's first round
---------------------

The top's round was tried on a copy of run r29's final top, whose Rev A
slice is run r20's, with the Rev B slice's timing views above in place of
that slice's. No Rev A top stands on run r31's slice, so these figures only
show what the swaps reach at the top. Round 0 and its extraction ran under
make, and the swap session, its extraction, one report a corner and the count
were run by hand with the recipe's commands. The swap session took 96 s at
2.4 GB::

   [INFO RSZ-0094] Found 141 endpoints with setup violations.
       final |       0 |     185 |        0 |      0 |     0 |    +0.0% |  -37.609 |   -33870.7 |      -72.0 |      3 | scan_out[23]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   revb: hold round 1, 1 swaps in all, hold 10.1 ps
   revb: 923 clock tree cells unchanged
   eco: 0 of 20482 nets changed their routing
   ok   touched 186 of 18932 instances of esch (0.98%), limit 6.0% a round

.. list-table:: The top with Rev B's functional SDC, one corner a session
   :header-rows: 1

   * - Figure
     - Run r29's top (round 0)
     - After the swaps
   * - setup WNS, SS
     - -105.3 ps
     - -36.9 ps
   * - setup TNS, SS
     - -3,251 ps
     - -70.6 ps
   * - hold WNS, FF
     - +5.6 ps
     - +9.3 ps
   * - touched instances
     -
     - 186 of 18,932 (0.98%), limit 6%
   * - SLVT share
     - 0%
     - 0.98%

Three endpoints are left. The worst is ``scan_out[23]`` in functional mode,
from slice 2's ``scan_out[7]``: the slice's view gives 492 ps of
clock-to-output, and the three wire buffers and the port buffer after it
are already SLVT. Only sizing or buffers can shorten that route, which the
round's next session does with a route of the changed nets. That session was
not run, because the router's memory follows the die and the top's is six
times the slice's.

Not run
-------

* The top's sizing and buffer session, its route, final database, GDS and
  sign-off run.
* The slice's sizing and buffer path and its incremental route, since the
  swaps closed timing.
* Flat timing of both levels and the clock arrival check at Rev B's period,
  and the scan shift simulation on the Rev B slice.
* A sign-off run with ``--record``, since the trial stands on the B3 RTL.
* A second round.
* ``make revb-slice`` from round 0 to the GDS in one go. Such a run, into a
  build folder of its own, was stopped in its setup session when the
  machine's available memory fell to 5 GB.
