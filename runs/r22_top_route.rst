Top on the routed slice of the current RTL (r22)
================================================

Run r22 took the top from synthesis to detailed routing on the views of the
routed slice of the current slice RTL (commit 146f2c3), with the flow of
commit 289dd09 and ``TOP_THREADS=4``: ``make <build>/groute.odb`` and then
``make top-gds`` in a build of its own, with ``TOP_SLICE_LEF``,
``TOP_SLICE_LIB``, ``TOP_SLICE_FAST_LIB`` and ``TOP_SLICE_GDS`` pointing at
copies of that slice's abstract and GDS. The slice's view gives a tree delay
of 160.0 to 278.0 ps at SS.

Causes and fixes
----------------

Scan inputs in functional mode. The slice's timing view carries the setup of
its scan inputs in every mode, so sign-off timed the block's scan inputs on
the north edge into the south slices' scan pins at half the period (r19:
-92.1 ps, 36 endpoints). With ``scan_en`` and ``test_mode`` held low by the
case analysis, those pins select no register input. The functional SDC now
drops the setup of exactly these paths, with the reason written beside it,
and the shift SDC still times them. The scan testbench's hold run proves it:
two copies of the netlist are loaded with the same pattern, run 16
functional cycles with opposite values on every scan input, and must unload
the same bits from every chain. It passed on the placed slice (8 chains) and
on the placed top with four placed slices (39 chains, 1,031 s), and its bad
case, a flop that takes its data from ``scan_in[3]``, failed chain 3.

Port budgets. The flow read the SDC only before global routing, so
``at_mean_arrival`` chose its reference register on placement estimates, 69
ps after the mean on global-route wires. The flow then saw the inputs 69 ps
late and the outputs 69 ps early, which is how ``scan_out[7]`` passed in the
flow and missed sign-off by 36.7 ps, and an input missed hold at FF by 1.2
ps. Every stage after the tree now sources the SDC again once its wires are
estimated (global-route parasitics before repair there, the extracted SPEF
in the final stage), and reads the parasitics once more for the loads that
the SDC sets. The first reading at global routing stays: without clocks the
router took the tree for signal nets, and on the placed views of run r21 a
leaf ran on M2 and M3 around a tracker memory with 119 ps of clock slew.

Clock tree. The top's registers spread over 155 ps in r19, with the gated
fan-out branches early and the tracker leaves late, and five registers had
up to 141.8 ps of clock slew at TT under a leaf whose sinks lay on both
sides of a tracker memory. After the tree, a register far from its leaf, or
across a tracker memory from it, now moves to the nearest leaf on its own
side (16 here) or gets a buffer of its own (5), and each slice pin gets its
own buffer. The balance stage measures each of the 129 branches (leaf buffer
or clock gate, memory, slice pin) on global-route parasitics at SS and puts
delay buffers in front of the early ones, up to the latest branch of the
first round. A slice counts at the middle of its view's tree delays, so that
the top's registers fall in the middle of the slice's own spread.

Balance on global-route wires (``balance.txt``, ``groute_clock.txt``)::

   round 1: 129 branches from 501.9 to 673.6 ps, target 673.6 ps, 290 delay buffers added
   round 2: 129 branches from 626.6 to 678.5 ps, target 673.6 ps, 92 delay buffers added
   round 3: 129 branches from 648.1 to 697.2 ps, target 673.6 ps, 7 delay buffers added
   top registers: 2172 from 655.9 to 701.9 ps, spread 46.0 ps, mean 676.9 ps
   u_slice0: registers from 617.4 to 735.3 ps, middle -0.5 ps from the top's mean
   u_slice3: registers from 605.6 to 723.5 ps, middle -12.3 ps from the top's mean
   largest clock pin slew 53.9 ps at u_fanout1/cfg_req_index[6]$_DFF_P_/CLK

Slew. The design rules are repaired after hold repair with a 20% slew margin
instead of 10%.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - -4.9
     - 49.6 (SS)
     - as r21
   * - clock tree and repair
     - -63.7
     - 31.9 (SS), 13.6 (FF)
     - ``pb3_enq_valid`` into slice 3 on placement estimates, 554 hold
       buffers
   * - balance
     -
     -
     - 389 delay buffers in three rounds
   * - global route and repair (1,636 s)
     - +5.1
     - -20.0 (SS), -17.4 (FF)
     - no overflow, 1,583 hold buffers (30 ps margin), TNS 0
   * - detailed route, stopped
     - not read
     - not read
     - markers 6,292, 1,766, 1,258, 53, 26, 26, 13, 13, 12, 11, 11, 9, 9,
       6, 6, 5, 5, 5, 5, 5, 5 over 21 passes, stopped after 2 h 23 min (16.1
       GB at most)

The detailed route stopped converging at 5 markers, and it was stopped
after six passes without progress. All five lie at the edges of macros
(``droute_drc.rpt-20.rpt``)::

   violation type: Short
   	srcs: net:_05410_ inst:u_slice1
   violation type: Short
   	srcs: net:_05116_ inst:u_slice1
   violation type: Metal Spacing
   	srcs: inst:u_pause.u_bank0.u_ram.u_ram net:net7341

Three markers lie at slice 1's edge, where two nets short to the slice's
obstruction and one of them also breaks spacing. The routed slice's LEF draws
that obstruction from 1.093 um to 109.517 um of its height, where the placed
slice's LEF stopped at 2.137 um and 109.2 um. The other two are spacing
markers of one net at tracker memory 0. These nets need room off the
obstructions before the next route.

No slew violator was left at global route. The hold misses there are shift
paths between scan flops on different branches, such as
``u_fanout1/time_now[12]`` into ``u_fanout1/cfg_req_index[1]`` (-20.0 ps at
SS), whose capture branch lies behind the fan-out clock gate. The gate's
``ICGx1`` drives the root of its branch over 13 fF with 206 ps of slew, so the
branch moves with every change of the wires near it, and the design-rule
rounds after hold repair moved it again. The gate should get its root buffer
beside it.

Before and after
----------------

R19's figures are sign-off's on the routed top. R22's are the flow's at
global route, because its sign-off was not reached.

.. list-table::
   :header-rows: 1

   * - Item
     - r19 (sign-off)
     - r22 (global route)
   * - setup, SS, func
     - -92.1 ps, 36 endpoints (scan inputs into the south slices)
     - +5.1 ps, TNS 0, worst ``scan_out[17]``; the scan-input paths are
       false for setup in this mode
   * - ``scan_out[7]`` from slice 0
     - -36.7 ps
     - met (the worst output, ``scan_out[17]``, +5.1 ps)
   * - hold, FF
     - -1.2 ps (``pause1_data[6]``)
     - -17.4 ps (shift path ``u_pause.u_bank0.message_now[11]`` to
       ``[12]``)
   * - slew over 0.32 ns
     - 5 pins, worst 0.3435 ns
     - none
   * - clock pin slew
     - 141.8 ps at TT, 5 of 2,183 pins over 60 ps
     - 53.9 ps at SS at most
   * - top registers' clock spread
     - 155.4 ps at SS
     - 46.0 ps at SS
   * - both levels' clock spread
     - 176.1 ps at SS, 147.0 ps at FF
     - not measured; the slice's view alone spans 118.0 ps of tree delay at
       SS, so the check's 111 ps will not be met by the top

Early sign-off run
------------------

``signoff run signoff/esch.toml --early build/esch/groute.odb -j 4`` on r22's
global-routed database holds the new exception to the constraint checks
(ideal clocks, no parasitics)::

   PASS  exceptions   3 of 3 items passed, 58 s
   PASS  constrained  19 of 19 items passed, 58 s
   PASS  sdc          21 of 21 items passed, 61 s
   figures: timed_endpoints=11846 exceptions=11 excepted_endpoints=284 max_delays_ns=6.111

Not run
-------

The detailed route did not finish, so the final stage, the GDS, the sign-off
run
(``signoff run signoff/esch.toml --only placement,macros,grid,routing,antenna,ir,lvs,parasitics,slack,clocks,electrical``),
``make clock-tree`` and flat timing were not run on r22, and none of its
routed figures exist. The scan hold run was made on the placed databases of
runs r20 and r21, not on routed netlists. The balance was judged at global
route only, and detailed routing can move the branches again.
