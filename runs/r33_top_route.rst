Top rebuilt on the signed-off slice, with the ECO stage (r33)
=============================================================

Run r33 built the top from synthesis to GDS on the views of the routed slice
of run r31 (B3 RTL, the slice that signed off), with ``TOP_THREADS=4`` and
``TOP_SLICE_LEF``, ``TOP_SLICE_LIB``, ``TOP_SLICE_FAST_LIB`` and
``TOP_SLICE_GDS`` pointing at a copy of that slice's abstract and GDS. The
views were written from a copy of r31's final database and SPEF by the
commands of ``make slice-abstract``, one corner a session. Placement ran
with the flow of commit fd97ec6, the clock tree and routing with that of
commit f4c9ec6, and the ECO and final stages with that of commit a055bbe.
The top's netlist and the slice's stub are those of this revision's RTL,
whose slice ports equal r31's.

Causes and fixes
----------------

Setup into tracker memory 0. The path from ``u_pause.u_bank0.message_link``
to ``wd_in[32]`` met by 27.7 ps at global route in run r29 and missed by
61.0 ps on extracted wires. Its routed nets are no longer than their
global-route guides, so the router did not detour. The path itself did:
global placement put the inverter of ``message_link`` and its fan-out
buffers in the spine beyond the memory, at x = 263 to 268 um, between the
register and memory pins in the channel and the fan-out registers of slice
1, so the write data crossed the memory twice on M5 to M7, on nets driven by
an ``INVx1`` (13 fF) and a ``BUFx2`` (25 fF). The extraction also read 15%
more capacitance than the estimate on the nets in the channel and 12% more
beside memory 0, against 2% less over the rest of the top. Placement now
moves every combinational cell of a tracker memory's input cone, back to the
registers, into the channel level with where it was, and legalizes it before
repair (146 of 405 cells, 43 um at most). At global route the worst
write-data input of memory 0 now has +117.8 ps.

Slice outputs. ``u_slice1/pb_deq_data[15]`` drove 33.9 fF of extracted wire
(22.5 fF estimated) to its first buffer 55 um away, and left the slice 627
ps after its clock pin. A least-squares fit of the extracted wire
capacitance of r29's 16,652 routed nets against their routed length on each
layer gives 0.209 fF/um on M6 and 0.200 fF/um on M7, where the platform's
correlation uses 0.176 and 0.147, because the spine and the column carry
their buses side by side on those layers. The top's stages now take the
fitted values on M3 and M5 to M7, and the others keep the platform's. Each
packet-buffer output of a slice that has a load also gets a ``BUFx4f`` of
its own beside the pin (108 buffers, all still in place at global route), so
that the slice drives only its input. At global route the worst
packet-buffer output (``pb1_deq_data[22]``) has +128.9 ps, where r29's worst
had +36.2 ps.

Gated branch across tracker memory 0. A register behind a clock gate cannot
move to a leaf of the ungated tree, which is what the tree stage did for
registers across a memory. Every leaf whose registers lie across a tracker
memory from it now gives those registers a buffer of its own in their midst,
driven from the leaf's input net. Two leaves of ``u_fanout1``'s gated branch
were split, with 1 and 3 registers::

   cts: 1 registers of clkbuf_2_1__f_u_fanout1\/request_clk across a tracker memory on clkbuf_side_1
   cts: 3 registers of clkbuf_2_3__f_u_fanout1\/request_clk across a tracker memory on clkbuf_side_2

Balance delay and the drop beside tracker memory 0. The balance stage put
chains of ``BUFx12f`` (22 ps a step) at the input of each branch, 726 in
r29, and 57 of them stood in the tracker channel's rows beside memory 0,
where the static drop of VDD was largest. The chains are now built from the
hold buffers ``HB1xp67`` to ``HB4xp67``, which give 30 to 72 ps a step in a
chain at SS with about a fifteenth of a ``BUFx12f``'s switching energy, and
a slice's chain goes in front of the slice's own clock buffer rather than at
its 20 fF clock pin. The first trial used the Liberty's delays into 0.7 fF,
and every chain came out late: all 130 branches lay from 714.6 to 780.2 ps
against the target of 716.1 ps, and a round can only add delay. A fit over
its 108 chains gave 1.22 times the Liberty's figure, plus 7 ps for a
branch's first chain (within 4 ps), and the stage takes those values. The
rows beside memory 0 (x = 290.9 to 297.0 um) now hold 43 clock cells (13 of
them hold buffers) against 83 (57 ``BUFx12f``) in r29.

Balance on global-route wires (``balance.txt``, ``balance_clock.txt``)::

   round 1: 130 branches from 478.5 to 716.1 ps, target 716.1 ps, 131 delay buffers added
   round 2: 130 branches from 689.4 to 739.1 ps, target 716.1 ps, 3 delay buffers added
   round 3: 130 branches from 702.3 to 739.1 ps, target 716.1 ps, 0 delay buffers added
   top registers: 2172 from 713.3 to 740.2 ps, spread 26.9 ps, mean 721.2 ps
   u_slice0: registers from 645.8 to 781.3 ps, middle -7.7 ps from the top's mean
   u_slice3: registers from 634.5 to 770.0 ps, middle -18.9 ps from the top's mean
   largest clock pin slew 32.5 ps at u_slice3/core_clk

Clock arrival across both levels. The slice's own registers, its memories'
clock pins included as ``make clock-tree`` counts them, were measured on
r31's final netlist and sign-off SPEF with an ideal edge at the slice's
clock pin: they spread over 127.4 ps at SS (193.1 to 320.5 ps) and 136.0 ps
at FF. The flops alone spread over 67.7 and 63.0 ps, and the latest pin is
the read clock of state bank 2, 43 ps after the next one. The view gives
169.7 to 305.2 ps of tree delay at SS. The plan's 111 ps across both levels
therefore cannot be met on this slice, whatever the top does. The most the
top can do is to bring the four slices' clock pins to one arrival, so that
their spreads coincide, and keep its own registers within them, which would
give 127.4 ps at SS and 136.0 ps at FF.

ECO stage. The top's chain now runs the ECO stage between detailed routing
and the final database, with the slice's procedures: extraction, threshold
swaps for setup (SLVT) and slew, swaps to the SRAM threshold for hold,
extraction of the result and one timing report a corner, each in a session
of its own that never opens the global router. The round stops with an error
beyond 10% SLVT or 6% of the top's instances. Every name is made plain
before parasitics are written, because the balance buffers of a gated branch
carry a backslash that the SPEF reader rejects. Tried on r29's routed
database, the stage took setup from -61.0 to +10.0 ps with 85 swaps and hold
at FF from 4.5 to 10.9 ps with 9 more, and 0 of 20,482 nets changed their
routing.

Detailed route. The router converged in seven passes and ended clean
(markers 6,328, 1,613, 1,202, 27, 7, 7 and 0, against 6,523 to 0 in six
passes in r29). The seven markers of passes five and six were five M3
spacing markers to VSS (at the west edge and beside tracker memory 0) and
two shorts in the channel, and the seventh pass removed them.

ECO on this run. On the extracted wires of the routed top, before the swaps,
the flow's constraints read setup at -166.0 ps at SS and hold at -16.8 ps at
FF. The setup path is the reset fan-out from ``u_core_reset.align_n[1]``
into ``u_time.hold_count[2]``, which missed by 46.2 ps at global route and
whose net ``net9996`` (146 um, 13 loads, 63 um on M3) took 95 ps more on the
extracted wires. The hold path is a shift path between two top registers,
``u_pass.stage1_data[95]`` into the scan input of
``u_config.request_issue[1]``, whose clocks lie 127 ps apart at FF. The
stage's report (``eco_changes.rpt``, ``eco_after_slow.rpt`` and
``eco_after_fast.rpt``, one corner a session with the sign-off SDC)::

   added 0
   resized 459
   swapped 459 (resized to another threshold flavour only)
   removed 0
   moved 0
   touched 459 of 18092 instances (2.54%)
   SLVT share 0.65% of the cells
   SRAM threshold share 1.89% of the cells
   slow max worst slack 7.2
   fast min worst slack -0.8

Of the 459 swaps, 117 went to SLVT for setup, 1 one flavour faster for slew
and 341 to the SRAM threshold for hold. The swap check found 0 of 19,640
nets rerouted and no open net. The hold swaps left the shift path into
``u_config.request_issue[1]`` at -0.8 ps at FF: all four buffers on it are
at the SRAM threshold, and the stage swaps no flop.

The round's limits now sit in one procedure (commit 114a76d, with the same
limits as in the round that ran). Its bad case, this top with another 7% of
its cells moved to SLVT in the session, stopped as it must (run by the
command of ``make eco-top-limits-bad``, since the target would first rebuild
the ECO stage after that commit)::

   eco: SLVT share 7.65% of the cells, 1725 of 18092 instances touched (9.53%)
   Error: eco_top_limits.tcl, 32 eco: 1725 of 18092 instances touched, over 6.0%

Port skew. The balance lines up the branches on global-route estimates, and
the clock nets, routed with a non-default rule, extract about 16% lighter
than the signal nets' wire model that now serves both (fitted over 176 clock
nets of this run against 15,956 signal nets). Branches with long clock wires
came out early and those in the tracker channel late: the top's registers
spread over 26.9 ps after the balance, 52.9 ps at the end of global routing
and 119.8 ps at SS on the extracted wires, from ``u_config.read_data[1]``
(659.1 ps) to the tracker's ``pause_ready`` registers (765.8 ps). The
tracker memories' clock pins sit at 776.6 and 778.9 ps. Sign-off's port
register skew, which r29 passed, now fails at 64.5 ps against 55.6 ps (35 of
1,515 port registers), the worst of them ``pause_ready[0]`` of tracker bank
0. The same skew, 127 ps at FF between ``u_pass.stage1_data[95]`` and
``u_config.request_issue[1]``, leaves the one hold miss.

Static drop. Sign-off counts each slice with the power of its own passing
run. The report of run r25 that r29 used gave none, so r29's 2.07% left the
four slices out (``0.0`` watts each in its drop script), while this run
counts 136.5 mW for each. The drop is now 13.59% of VDD at the middle of
slice 0 and 16.18% of VSS at slice 3, and 5.53% at the top's own cells in
the spine beside them. In the tracker channel, where r29 failed, the worst
pins read 1.60% (VDD, ``delaybuf_8_core_clk``) and 1.53% (VSS), within the
top's 2.0% even with the slices' current on the grid
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``). The top's grid does not
carry 546 mW into the slices within its share, and it needs a design of its
own for that current.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS (ps)
     - Notes
   * - slice views (87 to 104 s a corner)
     -
     -
     - three sessions, one thread each
   * - synthesis and floorplan (75 s)
     -
     -
     -
   * - placement and repair (161 s)
     - -2.5
     - 48.6 (SS)
     - TNS -4.6 ps, 146 cone cells moved, 108 pin buffers
   * - clock tree and repair (31 s and 78 s)
     - -70.6
     - 44.0 (SS), 13.7 (FF)
     - ``pb1_deq_ready`` into slice 1, before the balance
   * - balance (587 s)
     -
     -
     - 134 delay cells in three rounds (a first trial of 493 s added 152)
   * - global route and repair (1,883 s)
     - -46.2
     - 49.5 (SS), 30.0 (FF)
     - no overflow, 350 hold buffers (r29 1,712), TNS -338 ps, worst the
       reset into ``u_time.hold_count[2]``
   * - detailed route (6,408 s)
     -
     -
     - markers 6,328, 1,613, 1,202, 27, 7, 7, 0 over 7 passes, 15,966,596 kB
       at most (r29 16,844,232 kB)
   * - ECO stage (345 s in six sessions)
     - +7.2, from -166.0 (flow SDC)
     - 34.0 (SS), -0.8 (FF), from -16.8 (flow SDC)
     - 459 swaps (2.54% of 18,092 instances), 0 nets rerouted
   * - final, extracted (90 s), and GDS
     - +9.2
     - 34.0 (SS), -0.8 (FF)
     - both corners in one session

The ECO stage's figures before the swaps are those of the flow's constraints
with both corners in one session, and after them those of the sign-off SDC
with one corner a session.

Before and after
----------------

R29's figures are sign-off's on the routed top of run r20's slice, r33's
sign-off's on the routed top of run r31's slice, unless a source is named.

.. list-table::
   :header-rows: 1

   * - Item
     - r29
     - r33
   * - setup, SS, func
     - -61.0 ps, 19 of 5,043 endpoints
     - +10.1 ps (``u_pause.u_bank1.quotient[5]``)
   * - output setup, SS, func
     - -53.8 ps at ``pb1_deq_data[15]``, 37 of 859 endpoints
     - +7.2 ps at ``scan_out[7]`` from slice 0
   * - worst write-data input of tracker memory 0, global route
     - +27.7 ps
     - +117.8 ps
   * - worst packet-buffer output, global route
     - +36.2 ps
     - +128.9 ps (``pb1_deq_data[22]``)
   * - hold, FF
     - +3.8 ps
     - -0.8 ps, 1 of 5,065 endpoints (shift path into
       ``u_config.request_issue[1]``)
   * - slew over 0.32 ns
     - none
     - none (electrical passes)
   * - clock pin slew, TT
     - 66.7 ps, 1 of 2,183 pins over 60 ps
     - 23.4 ps (sign-off's figure), none over
   * - port register skew, SS
     - passes
     - 64.5 ps against 55.6 ps, 35 of 1,515 registers
   * - top registers' clock spread, SS (``make clock-tree``)
     - 86.0 ps
     - 119.8 ps
   * - both levels' clock spread (``make clock-tree``)
     - 142.7 ps at SS, 142.0 ps at FF
     - 151.1 ps at SS, 152.8 ps at FF
   * - slices' own spread, SS
     - 108.0 to 109.5 ps (run r20's slice)
     - 126.8 ps (run r31's slice)
   * - static drop, VDD and VSS
     - 2.07% and 1.91%, slices at 0 W
     - 13.59% and 16.18%, slices at 136.5 mW each; tracker channel 1.60%
       and 1.53%
   * - balance delay cells
     - 726 ``BUFx12f``
     - 134 hold buffers
   * - clock cells in the rows beside tracker memory 0
     - 83
     - 43
   * - hold buffers at global route
     - 1,712
     - 350
   * - SLVT share (``make check-layout-top``)
     - 0.00%
     - 0.65% of 18,086 cells
   * - cell area (``make check-layout-top``)
     - 2,775 um2
     - 2,589 um2
   * - router markers
     - 0 after 6 passes
     - 0 after 7 passes
   * - LVS
     - passes
     - passes

Sign-off
--------

``signoff run signoff/esch.toml -j 4 --only`` with every check but ``drc``,
in a folder of its own, on the final database, the GDS and the synthesized
netlist of this run, with the slice's abstract and GDS of run r31 and its
passing report of that run where the configuration names them. DRC was left
out. The run took 2,782 s and 9,963,212 kB. The pending rows are abridged to
``[open: ...]``, and ``<out>`` is the output folder. The tool's lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  placement    4 of 4 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  crossings    7 of 7 items passed, 561 s
   PASS  grid         7 of 7 items passed, 643 s
   PASS  parasitics   3 of 3 items passed, 748 s
   PASS  electrical   13 of 13 items passed, 751 s
   OPEN  slack        40 of 42 items passed, 751 s
           fail hold/func/FF: -0.00077 ns (at least 0), u_pass.stage1_data[95]$_DFF_P_/QN to u_config.request_issue[1]$_SDFF_PP0_/SI; 1 of 5065 endpoints miss, by 0.00077 ns in all [open: ...]
           fail hold/shift/FF: -0.00077 ns (at least 0), u_pass.stage1_data[95]$_DFF_P_/QN to u_config.request_issue[1]$_SDFF_PP0_/SI; 1 of 5065 endpoints miss, by 0.00077 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 751 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  bench        16 of 16 items passed, 1174 s
   PASS  power        4 of 4 items passed, 1232 s
   PASS  macros       11 of 11 items passed, 1415 s
   PASS  coverage     4 of 4 items passed, 1435 s
   OPEN  clocks       15 of 16 items passed, 1508 s
           fail port_skew/func/SS/core_clk: 0.064468 ns (at most 0.05555), u_pause.u_bank0.pause_ready[0]$_SDFF_PN0_/CLK at 0.7148, mean 0.6504; 35 of 1515 port registers over [open: ...]
   PASS  exceptions   3 of 3 items passed, 1508 s
   PASS  constrained  19 of 19 items passed, 1508 s
   PASS  sdc          21 of 21 items passed, 1512 s
   PASS  routing      6 of 6 items passed, 1750 s
   PASS  gatesim      24 of 24 items passed, 1806 s
   PASS  rtl          6 of 6 items passed, 1808 s
   OPEN  ir           0 of 2 items passed, 1876 s
           fail drop/VDD: 13.592 % (at most 2), 95.1 mV at u_slice0 (133.92, 54.357) [open: ...]
           fail drop/VSS: 16.183 % (at most 2), 113 mV at u_slice3 (462.24, 244.053) [open: ...]
   OPEN  mutants      1 of 2 items passed, 2774 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see <out>/mutants/mutants.csv [open: ...]
   OPEN  levels       0 of 1 items passed, 0 s
           fail esch_slice: build/signoff/esch_slice/report.json says PASS, but changed since: rtl/slice/esch_restamp.sv, rtl/slice/esch_slice.sv, rtl/slice/esch_state_banks.sv, rtl/slice/esch_writeback.sv [open: ...]
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       14 of 21 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_one_frame_pairs_frames_per_cycle, bench_one_frame_word_frames_per_cycle, bench_token_wakeup_commands_per_cycle, bench_wakeup_delay_cycles [open: ...]
           fail bench_one_bank_decisions_per_cycle: 0.997, recorded as 0.969 (within 0.0194) [open: ...]
           fail cell_area_um2: 2588.7, recorded as 2436.3 (within 48.7) [open: ...]
           fail excepted_endpoints: 284, recorded as 252 (within 0.02) [open: ...]
           fail exceptions: 11, recorded as 10 (within 0.02) [open: ...]
           fail power_mw: 574.75, recorded as 28.397 (within 0.568) [open: ...]
           fail setup_slack_ns: 0.007161, recorded as -0.21253 (within 0.0222) [open: ...]
   SIGNOFF PARTIAL esch (not signed off): 24 passed; open: mutants, ir, slack, clocks, levels, record; not applicable: frozen, antenna, faults; not run: drc

The levels check reads the slice's report of run r31, which passed on the B3
RTL, against this revision's slice RTL (S6), whose four files changed since,
so it stays open until the slice of this RTL signs off.

Own checks
----------

On the final database, ``make check-layout-top``::

   ok   SLVT 0.65% of 18086 cells, 0.75% of 2589 um2, cap 25.0%
   ok   channels: spine 78.57 um, column 60.48 um, 2 plain channels within 12.0 um
   ok   orientation: slices R0 in the west and MY in the east, tracker memories facing each other
   ok   slice pins: 1100 pins on the edges facing the column, none on the block edge
   ok   block pins: 2036 ports on their planned edges and spans

``make clock-tree`` on this run's sign-off netlist and SPEF and on run r31's
slice sign-off output::

   top       registers  core_clk     2174     571.4     676.3     659.1     778.9     119.8
   u_slice0  registers  core_clk     4496     544.2     662.5     641.5     768.3     126.8
   u_slice1  registers  core_clk     4496     565.8     682.8     663.3     790.1     126.8
   all       registers  core_clk    20158     542.0     682.8     639.1     790.1     151.1
   FAIL core_clk arrivals at the registers spread over 151.1 ps at slow, over 111 ps
   top       registers  core_clk     2174     346.8     432.2     399.0     497.1      98.1
   all       registers  core_clk    20158     322.4     462.2     377.0     529.8     152.8
   FAIL core_clk arrivals at the registers spread over 152.8 ps at fast, over 111 ps

The top's registers lie within the slices' span at both corners. The excess
over the slice's own 126.8 ps at SS is the 24.2 ps between the slices'
earliest registers (slices 0 and 2 early, 1 and 3 late).

``make scan-top`` and ``make scan-hold-top`` on the final databases of this
run and of run r31's slice: shift through all 39 chains passes (613 s), and
the hold run passes on all 39 chains (1,348 s).

Flat timing reads each level's sign-off netlist and SPEF, by default from
``build/signoff/esch``. In run r29's build the whole sign-off run wrote to a
folder of its own, whose ``parasitics`` folder holds the SS, TT and FF SPEF,
and ``build/signoff`` held only the slice's copied report, so the default
folder had no parasitics to read. Both ``make flat-timing`` and ``make
clock-tree`` now first name every netlist or SPEF that is missing or empty
(commit 7661751), and fail on it. In this run they were given the folders
explicitly (``FLAT_TOP_OUT``, ``FLAT_SLICE_OUT``).

``make flat-timing`` on the same outputs and run r31's slice sign-off
output, one session a mode and corner with one thread (``func`` at FF and
``shift`` at SS side by side, each by the target's own command). The
session of ``func`` at SS was stopped after its five checks had printed and
before its closing line, when the remaining sessions were started side by
side to finish in time. A first start beside the sign-off run had been
stopped after five minutes to keep within this run's memory share::

   ok   parasitics: every loaded driver annotated from SS.spef (247 drivers without loads)
   FAIL setup func slow WNS -137.3 ps TNS -1545.8 ps, worst slack -137.3 ps
   ok   hold func slow WNS 0.0 ps TNS 0.0 ps, worst slack 26.3 ps
   FAIL setup func slow across slice boundaries: worst slack -137.3 ps, scan_in[22] to u_slice2/u_config.cfg_rsp_data[15]$_DFFE_PP_/SI
   ok   hold func slow across slice boundaries: worst slack 54.2 ps, pb2_enq_data[28] to u_slice2/u_ingress.message[28]$_DFFE_PP_/D
   ok   parasitics: every loaded driver annotated from FF.spef (247 drivers without loads)
   ok   setup func fast WNS 0.0 ps TNS 0.0 ps, worst slack 124.3 ps
   FAIL hold func fast WNS -8.5 ps TNS -193.4 ps, worst slack -8.5 ps
   ok   setup func fast across slice boundaries: worst slack 124.3 ps, scan_in[21] to u_slice2/u_config.parameter_write_data[31]$_DFFE_PP_/SI
   ok   hold func fast across slice boundaries: worst slack 8.0 ps, pb2_enq_data[28] to u_slice2/u_ingress.message[28]$_DFFE_PP_/D
   flat_timing: 1 failures in func at fast
   ok   parasitics: every loaded driver annotated from SS.spef (247 drivers without loads)
   ok   setup shift slow WNS 0.0 ps TNS 0.0 ps, worst slack 896.8 ps
   ok   hold shift slow WNS 0.0 ps TNS 0.0 ps, worst slack 26.3 ps
   ok   setup shift slow across slice boundaries: worst slack 3387.1 ps, core_rst_n to u_slice0/u_writeback.refill_entry[5]$_SDFF_PN0_/D
   ok   hold shift slow across slice boundaries: worst slack 52.9 ps, pb2_enq_data[28] to u_slice2/u_ingress.message[28]$_DFFE_PP_/D
   flat_timing: passed in shift at slow

   ok   parasitics: every loaded driver annotated from FF.spef (247 drivers without loads)
   ok   setup shift fast WNS 0.0 ps TNS 0.0 ps, worst slack 1011.8 ps
   FAIL hold shift fast WNS -7.2 ps TNS -128.5 ps, worst slack -7.2 ps
   ok   setup shift fast across slice boundaries: worst slack 4029.4 ps, core_rst_n to u_slice0/u_writeback.refill_entry[5]$_SDFF_PN0_/D
   ok   hold shift fast across slice boundaries: worst slack 9.3 ps, pb2_enq_data[28] to u_slice2/u_ingress.message[28]$_DFFE_PP_/D
   flat_timing: 1 failures in shift at fast

The setup misses at SS are the scan inputs of slices 0 and 2 in functional
mode (``u_slice2/u_config.cfg_rsp_data[15]`` SI, -137.3 ps). The functional
SDC takes the setup of exactly those paths off at the slices' scan pins, and
in the flat netlist those pins are no endpoints (warning 1551 for each), so
the exception does not apply there, as in run r18. The hold miss at FF is
the pause inputs into the tracker's message registers (``pause1_data[13]``
into ``u_pause.u_bank0.message_quanta[13]``, -8.5 ps): flat, the port delays
count from the mean arrival of all registers, the slices' included (365.1
ps), and the tracker's registers are clocked at 482.0 ps, late by the skew
that fails the port skew check. The five worst hold endpoints are all such
tracker registers, in both modes, and hold across the slice boundaries
passes at both corners (+54.2 ps at SS, +8.0 ps at FF), where run r18 read
-62.7 ps at SS and -50.4 ps at FF over the whole block.

Not run or failed
-----------------

- Sign-off verdict SIGNOFF PARTIAL, DRC left out. Open: slack (hold -0.8 ps
  at FF on one shift path), clocks (port register skew 64.5 ps against 55.6
  ps), ir (13.59% and 16.18% with the slices' power), mutants (24 of 30),
  levels (the slice's report is of the B3 RTL) and record (figures of run
  r17).
- DRC was not run: it took about 104 minutes in r29, more than was left.
- ``make flat-timing`` fails: setup at SS in functional mode on the slices'
  scan inputs, whose exception does not reach the flat netlist, and hold at
  FF on the tracker's pause inputs (-8.5 ps).
- ``make clock-tree`` fails at both corners (151.1 and 152.8 ps against 111
  ps). The r31 slice alone spreads over 126.8 ps at SS.
- The 207 underflow warnings of the global router's region adjustment
  (GRT-0113, GRT-0114) remain.
- Next steps: a wire model of the clock nets' own for the balance (the
  fitted capacitance is about 0.13 fF/um on M4 and M5), so that the branches
  line up on extracted wires, and a top grid sized for the slices' 136.5 mW
  each.

Picture: ``r33_top_final.png``.