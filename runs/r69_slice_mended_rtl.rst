Mended slice RTL: bench and placement (r69)
============================================

Run r69 takes the slice RTL that mends four faults seen at the block's ports
through the bench and through the slice's flow to detailed placement, at 4
threads (``make slice-gds slice-abstract NUM_CORES=4 SLICE_CORES_droute=12``
in a clean clone of each commit; the head's went on to GDS and views). The faults
are a lowered burst that left an E-CID its tokens above it, a cap decided on
one parameter version and applied from another, decision slots lost with
short turns, and refills lost by an E-CID that alternates with one other.
Release 1.1's slice (frozen RTL d0aea77, placed by CI's flow on this machine)
is the reference, read with the same path script at the same stage.

Bench
-----

Four runs were written from the fault reports and the interface
specification, and nested in listed runs, since a design takes at most
twelve. Each fails on release 1.1's RTL, at the default seed and 1.111 ns::

   link 2: E-CID 149 had 2020 commands in the 6000 cycles from 16 cycles after the answer of its write of burst 0
   link 0: E-CID 292 reads 130560 tokens at rest, where its earnings less its charges since the core reset are at most 14000
   link 0: 2 backlogged E-CIDs of quantum field 0 at an answer latency of 1 made 0.500 commands per cycle over 10000 cycles, below 0.99
   link 1: E-CIDs 607 and 1547 of quantum fields 8 and 4 made 0.936 commands per cycle over 5000 cycles, below 0.99

The first mend of the short turns (a forwarded word carries its quantum, and
write-back entries keep the parameters) left three backlogged E-CIDs of two
frames a turn at 0.907: a refill that reached the head of the prefetch queue
held the head for a cycle at every change of turn. The head is now offered in
that cycle and the decision adds the refill beside the pending correction.
The run short_turns was widened to 48 cases (1 to 8 E-CIDs, quantum fields 0
to 2, answer latencies 1 and 5), which failed at 0.901 to 0.907 before that
fix and reads 1.000 in every case after it.

On the head's RTL all sixteen runs pass at 1.111 and 1.0667 ns, 40 of 40
seed runs of one_busy and one_frame pass, and the token_wakeup run's
wake-up figure, whose cover estimate had started about 345 ticks late, read
59 and 63 cycles with ``+wait_for_tokens`` before the head's last two RTL
changes. The four-state run failed on the mended RTL with
``pbN_deq_valid`` unknown from edge 2260: the background pass refills E-CID
5 from the unknown power-up parameters until its write lands, and a refill
now caps the tokens at that unknown burst, where the earlier RTL skipped the
cap on an unknown headroom. The run now writes the parameters before a
second core reset, and the interface states that an E-CID's tokens are
undefined until a core reset follows its parameter write.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's RTL
     - First mend (4c0c246)
     - Timing rework (2725a4c)
     - Head (db54a9a)
   * - Synthesis, area with macros (um2)
     - 13,786.6
     - 14,065.3
     - 13,849.9
     - 13,932.4
   * - Scan flops
     - 4,764
     - 4,840
     - 4,842
     - 4,862
   * - After repair, WNS (ps)
     - -19.2
     - -60.4
     - -24.1
     - -19.5
   * - Detailed placement, WNS (ps)
     - -22.3
     - -59.4
     - -26.2
     - -19.3
   * - Detailed placement, TNS (ps)
     - -2,671
     - -54,143
     - -8,402
     - -1,972
   * - Placed utilization
     - 53.0%
     - 54.5%
     -
     - 53.5%

The first mend made the pop wait for the write-back queue's lookup, so 737
write-back entry inputs and 128 bank read enables failed from the candidate
queue's head, and a parameter write reached the decision's eligibility flags
in the same cycle. The rework keeps the forward, the write-back push and the
write-back take off the hold, matches a parameter write with both owners a
cycle ahead, and lets a free write-back entry take the arriving word in every
cycle, so that the late push only sets its valid bit (214 um2 less). The
head's fix of the prefetch head also took ``refill_entry`` off ``next_valid``,
which selects most of the decision's registers. The head's worst groups::

   wns max -19.33
   tns max -1971.95
       1    -19.3  u_state_banks.aux_bank -> u_restamp.read_ecid
       5    -17.6  u_state_banks.prefetch_bank -> u_prefetch.s2_word
       3    -16.3  u_ingress.message -> u_decision.pending_tokens

The mends add 98 flops, most of them the 8 quantum bits that each
write-back entry now keeps. The stitching step stopped at first::

   Error: stitch.tcl, 6 scan: 4840 flops do not fit 8 chains of 600

It now keeps the chains balanced and the layout check reports chains over
the limit against the pending row ``scan_chain_length``: 607 and 608 flops
against the plan's 600.

Open cases measured
-------------------

A copy of the bench outside the repository, with plusargs for the answer
latency, the unshaped E-CID's index and a stop after the measured window,
gave these figures on the head's RTL, the same as on the first mend:

.. list-table::
   :header-rows: 1

   * - Case
     - Answer latency
     - 1.111 ns
     - 1.0667 ns
   * - one_frame, one E-CID per leaf word, seeds 1 to 10
     - 1 cycle
     - 0.5177 to 0.5330
     - 0.5327 to 0.5353
   * - one_frame, one E-CID per leaf word
     - 5 cycles
     - 0.5197 to 0.5217
     - 0.5197 to 0.5210
   * - one_frame, two E-CIDs per leaf word
     - 1 cycle
     - 0.9507 to 0.9687
     - 0.9577 to 0.9720
   * - one_frame, two E-CIDs per leaf word
     - 5 cycles
     - 0.9540 to 0.9720
     - 0.9607 to 0.9710
   * - token_wakeup, index every 64th and 6 more, seed 1
     - as the run
     - 0.0080 to 0.0120
     -

The low token_wakeup figures follow the window's position, not the index:
at index 0 the rate reads 0.0080 in some windows. A lone E-CID that waits
for its tokens was sent its command 8 cycles after the block's ``now`` reached
the cover in each of 36 link runs (seeds 1 to 6, both periods), and ``now``
follows the ``ts_clk`` edge by 4 or 5 edges.

Tree, routing and ECO stage
---------------------------

The head's slice (commit db54a9a) went on through the whole slice flow and
its views in 2 hours 8 minutes, detailed routing at 12 threads in 31 minutes
and 24.9 GB:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - after the tree's repair
     - -17.2 (TNS -667)
     -
     -
   * - hold repair
     - -16.9
     - +9.8
     - 907 hold buffers
   * - global route
     - -76.7 (TNS -9,281)
     - -17.2
     - overflow 0 on every layer
   * - detailed route
     - -104.4 (TNS -19,134)
     - +9.5
     - 0 violations, 0 antenna violations
   * - ECO stage (threshold swaps)
     - +9.5 (TNS 0)
     - +9.2
     - 430 of 67,250 instances touched (0.64%)

Release 1.1's slice read -91.6 ps before its ECO stage and +10.1 ps and
+6.8 ps after it (run r38). The routed slice holds 7,985 um2 of cells with
taps, 55.0% of the core against the routed window's 54.0% (54.41% in
release 1.1), and its three Liberty views and LEF were written, each corner
in a session of its own.

Not done
--------

``signoff run signoff/esch_slice.toml -j 5`` on this database (bench of
commit db54a9a) gave::

   FAIL  record       23 of 26 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_alternating_commands_per_cycle, bench_short_turns_commands_per_cycle
           fail bench_wakeup_delay_cycles: 59, recorded as 0 (within 0)
           fail synth_cells: 58077, recorded as 56584 (within 1.13e+03)
   SIGNOFF FAIL esch_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed (setup +9.45 ps, hold +9.19 ps, 137.8 mW). The
record holds release 1.1's figures until a release run writes the new ones.
The top on the new views, Rev B's rounds and ``make signoff``
are not done. The flop count was not brought back under 4,800.
