Whole sign-off run of the routed top (r17)
==========================================

Run r17 is ``signoff run signoff/esch.toml -j 4 --record`` on the top of
run r15, with the configuration, bench and pending list of commit 2f47f90
and the slice's views, layout and report of runs r10 and r11. It took 106
minutes, of which DRC took most, over 372 windows. The verdict was SIGNOFF
FAIL: 20 checks passed, and every miss is on the pending list since.

Passed, among others: equivalence of the final netlist with the RTL,
placement, parasitics, power (28.4 mW at TT for the top's own cells and
memories), routing, DRC, macros, constraints, bench, coverage, mutants (26
of 30 and 17 of 20) and gate simulation.

The misses, by cause:

* The supply straps that keep off the block pins on M5 took the straps that
  joined a few rows near the south edge, so 125 VSS pins are cut off (grid),
  VSS is open in LVS, and the IR drop could not be read.
* LVS also finds the reserved bits 25 to 28 of each slice's dequeue data
  shorted together, where the slice drives them from one tie net.
* Setup misses by 212.5 ps at SS from the scan ports into the slices in
  functional mode, which the flow did not repair, and hold by 13.5 ps at FF
  from the pause inputs. Both come with the top's late clock against the
  slices (run r18).
* 198 pins over the slew limit, worst 0.435 ns, with no repair after routing.
* One port register's clock skew and slew.
* 28 unread configuration input bits and 14 reset crossings not yet listed
  in the configuration.
* The slice's report that the run read (run r11) says FAIL.

The tool's lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   FAIL  structure    6 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 139 s
   FAIL  grid         6 of 7 items passed, 193 s
   PASS  placement    4 of 4 items passed, 529 s
   FAIL  crossings    1 of 2 items passed, 642 s
   FAIL  lvs          5 of 7 items passed, 879 s
   PASS  parasitics   3 of 3 items passed, 1065 s
   FAIL  electrical   11 of 13 items passed, 1066 s
   FAIL  slack        35 of 42 items passed, 1066 s
   PASS  corners      11 of 11 items passed, 1066 s
   PASS  power        4 of 4 items passed, 1325 s
   PASS  exceptions   3 of 3 items passed, 1491 s
   FAIL  clocks       13 of 16 items passed, 1491 s
   PASS  constrained  19 of 19 items passed, 1492 s
   PASS  sdc          21 of 21 items passed, 1496 s
   PASS  macros       11 of 11 items passed, 1496 s
   PASS  routing      6 of 6 items passed, 1642 s
   PASS  bench        16 of 16 items passed, 1644 s
   PASS  coverage     4 of 4 items passed, 1662 s
   PASS  rtl          6 of 6 items passed, 1742 s
   PASS  gatesim      24 of 24 items passed, 1820 s
   PASS  mutants      2 of 2 items passed, 4379 s
   PASS  drc          3 of 3 items passed, 6363 s
   FAIL  levels       0 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

   fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": cfg_in_data[32], cfg_in_data[33], cfg_in_data[34], cfg_in_data[35], cfg_in_data[36] and 23 more
   fail connected/VSS: 125 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_1549/VSS, FILLER_0_5012/VSS, input893/VSS, output1882/VSS, input915/VSS and 120 more
   fail unlisted/func: 14 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_slice3.core_rst_n (core_clk), ts_rst_n (asynchronous) to u_time.u_ts_hold_reset.meta_n[1] (core_clk), ts_rst_n (asynchronous) to u_time.u_ts_reset.meta_n[1] (ts
   fail shorts: 4 shorts: slice_deq_data[25] to slice_deq_data[26] to slice_deq_data[27] to slice_deq_data[28], slice_deq_data[57] to slice_deq_data[58] to slice_deq_data[59] to slice_deq_data[60], slice_deq_data[89] to slice_deq_data[90] to slice_deq_dat
   fail opens: 1 of 18298 nets open: VSS (input819/VSS on M1 at 276.021 0.000 um does not reach port VSS)
   fail slew/func/SS: 198 pins over; worst u_fanout1/pause_clear_ecid[2]$_DFF_P_/D 0.4345 ns (at most 0.32), u_fanout0/pause_clear_ecid[2]$_DFF_P_/D 0.428 ns (at most 0.32)
   fail slew/shift/SS: 198 pins over; worst u_fanout1/pause_clear_ecid[2]$_DFF_P_/D 0.4345 ns (at most 0.32), u_fanout0/pause_clear_ecid[2]$_DFF_P_/D 0.428 ns (at most 0.32)
   fail setup/func/SS: -0.21253 ns (at least 0), scan_in[20] to u_slice2/scan_in[4]; 35 of 5075 endpoints miss, by 2.563 ns in all
   fail output_setup/func/SS: -0.002442 ns (at least 0), u_slice1/pb_deq_data[19] to pb1_deq_data[19]; 1 of 859 endpoints miss, by 0.002442 ns in all
   fail setup/func/TT: -0.01859 ns (at least 0), scan_in[20] to u_slice2/scan_in[4]; 1 of 5075 endpoints miss, by 0.01859 ns in all
   fail hold/func/TT: -0.001424 ns (at least 0), pause2_data[11] to u_pause.u_bank1.message_quanta[11]$_DFFE_PP_/D; 1 of 5065 endpoints miss, by 0.001424 ns in all
   fail hold/func/FF: -0.013531 ns (at least 0), pause2_data[11] to u_pause.u_bank1.message_quanta[11]$_DFFE_PP_/D; 52 of 5065 endpoints miss, by 0.2395 ns in all
   fail hold/shift/TT: -0.001424 ns (at least 0), pause2_data[11] to u_pause.u_bank1.message_quanta[11]$_DFFE_PP_/D; 1 of 5065 endpoints miss, by 0.001424 ns in all
   fail hold/shift/FF: -0.013531 ns (at least 0), pause2_data[11] to u_pause.u_bank1.message_quanta[11]$_DFFE_PP_/D; 52 of 5065 endpoints miss, by 0.2395 ns in all
   fail port_skew/func/SS/core_clk: 0.055973 ns (at most 0.05555), u_pause.u_bank0.pause_ready[1]$_SDFF_PN0_/CLK at 0.6455, mean 0.5896; 1 of 1516 port registers over
   fail slew/func/TT: 105.61 ps (at most 60), u_pause.u_bank0.pause_ready[1]$_SDFF_PN0_/CLK; 1 of 2183 pins over
   fail slew/shift/TT: 105.61 ps (at most 60), u_pause.u_bank0.pause_ready[1]$_SDFF_PN0_/CLK; 1 of 2183 pins over
   error drop/VSS: VSS is not in one piece; see the check grid
   fail esch_slice: build/signoff/esch_slice/report.json says FAIL
   fail bench_decisions_per_cycle: 0.999 (at least 1) [open: 0.999 in bench run workload (lowest slice), against 1.0; a slot is lost when the prepared candidate cannot start its turn (deficit still negative after its quantum); sending such words straight 

   SIGNOFF FAIL esch (not signed off): 20 passed; failed: structure, crossings, grid, ir, lvs, slack, clocks, electrical, levels; open: goals; not applicable: frozen, antenna, faults, record

The own layout checks pass on the final database (``make
check-layout-top``)::

   ok   SLVT 0.00% of 16744 cells, 0.00% of 2436 um2, cap 25.0%
   ok   channels: spine 78.57 um, column 60.48 um, 2 plain channels within 12.0 um
   ok   orientation: slices R0 in the west and MY in the east, tracker memories facing each other
   ok   slice pins: 1100 pins on the edges facing the column, none on the block edge
   ok   block pins: 2036 ports on their planned edges and spans

The figures that ``--record`` wrote are in ``signoff.csv``.
