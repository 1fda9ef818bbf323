Top on the signed-off slice of run r38 (r40)
============================================

Run r40 built the top from synthesis to GDS on the views and GDS of run r38's
slice (frozen RTL of commit d0aea77), with ``TOP_THREADS=4``. The slice's
views were written again, one corner a session, after its LEF abstract began
to give the supply straps as 5.4 um pieces (commit 5722baf, same metal). The
stages up to detailed routing ran with the flow of commit 5722baf (commit
e46d70d changes none of them), and the ECO, final and GDS stages with that
of commit e0da1c6. The top of run r33 stood on run r31's slice, whose pins
differ in 267 of 277 places.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement (ideal clocks)
     - -5.9
     - 
     - 
   * - clock tree and repair
     - -19.1
     - +14.5
     - 
   * - balance
     - 
     - 
     - 130 branches from 152.4 to 685.8 ps, 111 delay cells
   * - global route
     - -25.9 (flow SDC, ``test_mode``), -23.1 in ``core_clk``
     - +30.0
     - overflow 0, 1,630 s
   * - detailed route
     - -131.0 (extracted)
     - -26.9
     - 7,710 markers to 0 in 7 passes, 5,136 s, 16.3 GB
   * - ECO stage
     - +5.0
     - +1.2
     - 165 threshold swaps (0.91%), 0 nets rerouted, SLVT 0.77%

Causes and fixes
----------------

Port register skew. On the extracted wires of run r33 the balance's branches
had moved apart by up to 73 ps against their global-route estimates, the
tracker's later and the configuration engine's earlier. A single scale of
the clock nets' capacitance does not reproduce the move: on r33's database
the offset of each register from its estimate spread over 72.6 ps (standard
deviation 17.1 ps), and over 116.6 ps (33.0 ps) with the clock nets'
capacitance scaled by 0.8, their mean ratio of extracted to estimated
capacitance. The
ECO stage now measures the port registers on the extracted wires and swaps
the leaf buffer and the delay cells in front of each branch that lies more
than 35 ps from their mean to another threshold flavour, one cell at a time,
keeping a swap only if it brings the branch nearer. A first version swapped
every cell of a branch at once, and the eight delay cells in front of
``clkbuf_side_2`` moved that branch from 41.7 ps early to 143 ps late (the
port registers went from 630.0-762.6 ps to 645.9-822.7 ps). With single
swaps::

   eco: clock round 1: 2173 port registers, mean 678.2 ps, from 630.0 to 762.6 ps
   eco: clock round 2: 2173 port registers, mean 678.8 ps, from 643.8 to 734.0 ps
   eco: clock after: mean 678.8 ps, from 643.8 to 734.0 ps, 41 swaps

Slice scan outputs. After routing, the worst path ran from slice 0's scan
output to the block's ``scan_out[6]`` in functional mode (-131.0 ps, and
-24.4 ps after the threshold swaps), over three wire buffers across the
block. Where a slice's outgoing paths still miss after the swaps, the stage
now swaps the slice's clock branch (its buffer and the delay cells in front
of it) to SLVT, a cell at a time, as long as the worst path through any pin of
the slice gains and hold keeps what it had::

   u_slice0: worst setup -24.4 ps from it, hold -15.1 ps
     clkbuf_balance_u_slice0_1_0 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL: setup 8.7 to 20.9 ps, hold -15.1 ps
   u_slice2: worst setup -6.9 ps from it, hold -15.1 ps
     clkbuf_balance_u_slice2_1_2 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL: setup -0.7 to 13.9 ps, hold -15.1 ps

Input path on the sign-off SDC. The stage repaired setup on the flow's SDC
with both corners in one session, where the port delays count from another
reference register, and left ``cfg_out_ready`` to
``u_config.cfg_out_data[6]`` at -0.3 ps in the report that times the
sign-off SDC at SS alone. A second setup session, SS alone on the sign-off
SDC, now follows::

   eco: setup 5.0 ps at SS after the second pass

Hold. The hold swaps (6 cells to the SRAM threshold) leave +1.2 ps at FF on
the shift path from ``u_pass.stage1_data[95]`` into the scan input of
``u_config.request_issue[1]``, the path that missed by 0.8 ps in run r33.

Own checks and flat timing
--------------------------

``make check-layout-top``, ``make scan-top`` and ``make scan-hold-top`` pass
on this database (SLVT 0.77% of 18,224 cells, channels, orientation, 1,100
slice pins and 2,036 block pins on their edges, 39 chains in the hold run).

``make flat-timing`` with run r38's slice, one session a mode and corner,
two sessions side by side::

   FAIL setup func slow across slice boundaries: worst slack -74.3 ps, core_rst_n to u_slice0/_091170_/A1
   ok   hold func slow WNS 0.0 ps TNS 0.0 ps, worst slack 22.4 ps
   flat_timing: passed in func at fast
   flat_timing: passed in shift at slow
   flat_timing: passed in shift at fast

The scan inputs' functional exception, given now through the slices'
hierarchical pins, takes the -137.3 ps of run r33 off. The reset misses the
block SDC's 1,111 ps delay from ``core_rst_n``: the port's delay counts from
the port registers' clock (682.7 ps), nine buffers carry it across the block
to slice 0 (about 410 ps), and inside the slice it reaches an input of the
test-mode reset bypass, which case analysis blocks (-74.3 ps), and the reset
synchronizer (-10.3 ps at ``u_slice0/u_reset_sync.meta_n[0]``). Each level
meets its own budget for the path. Hold at FF is +1.2 ps in both modes.

``make clock-tree``::

   FAIL core_clk arrivals at the registers spread over 168.0 ps at slow, over 111 ps
   FAIL core_clk arrivals at the registers spread over 144.9 ps at fast, over 111 ps

Run r33 read 151.1 ps at SS. Each slice's own registers spread over about
114 ps at FF, and slices 0 and 2 are now clocked earlier by the ECO stage.

Rev B top
---------

``make revb-top`` ran round 1 on this database at 1,066.667 ps: from -33.1
ps at SS (150 endpoints under the margin), the threshold swaps reached -8.2
ps with 230 setup swaps and 1 hold swap, hold +10.8 ps, SLVT 2.04%, 312
clock tree cells unchanged. The round's buffer session then sized 3 cells
and moved 2, and its incremental route of the 5 changed nets ran the
detailed router over the whole top at 13 to 23 GB. It was stopped 18
minutes into its second pass to keep memory for the sign-off run, so Rev
B's top has no final database.

Sign-off
--------

``signoff run signoff/esch.toml -j 8 --record`` on this database, with the
pending rows of the top removed, took 4,131 s (DRC 4,122 s) with a peak of
11.3 GB::

   PASS  slack        42 of 42 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 471 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 2548 s
   PASS  drc          3 of 3 items passed, 4122 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS esch: 30 passed; not applicable: frozen, antenna, faults, record

   port_skew/func/SS/core_clk: 0.053511 ns (at most 0.05555), u_pause.u_bank1.expiry[17]$_DFF_P_/CLK at 0.6862, mean 0.6327; 0 of 1515 port registers over
   slew/func/TT: 27.008 ps (at most 60), u_config.cfg_out_valid$_SDFFE_PN0P_/CLK; 0 of 2183 pins over

Its figures, written to ``runs/signoff.csv``: setup +5.0 ps at SS, hold +1.2
ps at FF in both modes, drop 1.53% (VDD, 10.7 mV) and 1.87% (VSS, 13.1 mV),
power 578.2 mW with the four slices, 8,070 cells at synthesis, 18,224
placed, 0 DRC markers, 179,796 um2. A first run with the top's pending rows
still in place was stopped after two minutes, when ``slack`` failed only
because its row had nothing left to excuse.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r33 (r31's slice)
     - Run r40 (r38's slice)
   * - setup at SS, func
     - +10.1 ps
     - +5.0 ps
   * - hold at FF
     - -0.8 ps
     - +1.2 ps
   * - port register skew at SS
     - 64.5 ps
     - 53.5 ps
   * - clock pin slew at TT
     - 23.4 ps
     - 27.0 ps
   * - static drop, VDD and VSS
     - 13.59%, 16.18%
     - 1.53%, 1.87%
   * - DRC
     - not run
     - 0 markers
   * - verdict
     - SIGNOFF PARTIAL
     - SIGNOFF PASS
   * - clock arrival across the levels, SS
     - 151.1 ps
     - 168.0 ps
   * - flat setup at SS, func
     - -137.3 ps
     - -74.3 ps

Not run
-------

- The hand-off views were not built from runs r38 and r40.
- Rev B's top round did not finish (see above), and neither its sign-off nor
  flat timing at 1,066.667 ps ran.
