Whole sign-off run of the routed slice (r11)
============================================

Run r11 is ``signoff run signoff/esch_slice.toml -j 6`` on the routed slice
of run r10, with the configuration and bench of commit e739493 plus the
flow of commit 0c71baa. It took 44 minutes. The verdict was SIGNOFF FAIL:
18 checks passed, 9 failed, 2 are open on the pending list and 5 had nothing
to judge. Every miss is in ``signoff/pending``.

The checks that passed include equivalence of the final netlist with the
RTL, LVS, DRC, routing (no marker, open or short), the macros and their
views, the supply grid, placement and taps, the clocks (a built tree, slew
and port registers), the constraints, bench, coverage and the corners.

The misses, by cause:

* Routed timing. Setup misses by 67.5 ps at SS on 218 endpoints and hold by
  30.8 ps at FF on 30, and 64 pins are over the slew limit. No ECO has run
  on the routed database yet.
* Reset removal in shift mode, at the first stage of the reset
  synchronizer, by 75.2 ps at SS.
* Parasitics: 32 loaded nets are not fully annotated. The cause is not yet
  known.
* Power and IR did not run, because the parasitics named the instance
  ``scan_out[2]_buffer`` in a form that the power run did not match. The
  scan port buffers are named without brackets since commit 0851491.
* Gate simulation of bench run core_reset on the final netlist. The bench
  raised scan_en during a core reset, which in the netlist shifts the scan
  chains. The bench keeps scan_en low since.
* Structure and crossings: the reserved and unread port bits and the reset
  crossing were not listed in the configuration. They are listed since.
* Record: ``runs/signoff.csv`` has no row yet.
* Open: the slice mutants (24 of 30, 13 of 20) and the decision rate goal.

The tool's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 61 s
   FAIL  structure    4 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  lvs          7 of 7 items passed, 371 s
   FAIL  parasitics   0 of 3 items passed, 705 s
   FAIL  electrical   11 of 13 items passed, 705 s
   FAIL  slack        39 of 45 items passed, 707 s
   PASS  corners      11 of 11 items passed, 708 s
   FAIL  crossings    1 of 2 items passed, 877 s
   PASS  macros       15 of 15 items passed, 1198 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  bench        15 of 15 items passed, 1422 s
   PASS  coverage     4 of 4 items passed, 1739 s
   PASS  rtl          6 of 6 items passed, 1909 s
   ERROR power        0 of 1 items passed, 1946 s
   ERROR ir           0 of 1 items passed, 1946 s
   PASS  exceptions   3 of 3 items passed, 2130 s
   PASS  constrained  19 of 19 items passed, 2130 s
   PASS  clocks       10 of 10 items passed, 2131 s
   PASS  sdc          20 of 20 items passed, 2131 s
   FAIL  gatesim      23 of 24 items passed, 2173 s
   PASS  drc          3 of 3 items passed, 2369 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   OPEN  mutants      0 of 2 items passed, 2614 s

   fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output": pb_deq_data[25], pb_deq_data[26], pb_deq_data[27], pb_deq_data[28], pb_deq_data[29] and 2 more
   fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": pb_enq_data[0], pb_enq_data[1], pb_enq_data[2], time_now[11], time_now[12] and 5 more
   fail SS: 32 of 60588 loaded nets have no or partial parasitics (unrouted or open?): _02641_, _02650_, _02654_, _02667_, _02932_ and 27 more
   fail TT: 32 of 60588 loaded nets have no or partial parasitics (unrouted or open?): _02641_, _02650_, _02654_, _02667_, _02932_ and 27 more
   fail FF: 32 of 60588 loaded nets have no or partial parasitics (unrouted or open?): _02641_, _02650_, _02654_, _02667_, _02932_ and 27 more
   fail slew/func/SS: 64 pins over; worst _74914_/Y 0.349 ns (at most 0.32), _73966_/A1 0.3362 ns (at most 0.32)
   fail slew/shift/SS: 64 pins over; worst _74914_/Y 0.349 ns (at most 0.32), _73966_/A1 0.3362 ns (at most 0.32)
   fail setup/func/SS: -0.067546 ns (at least 0), u_state_banks.prefetch_bank[2]$_DFF_P_/QN to u_prefetch.s2_word[46]$_DFF_P_/D; 218 of 11654 endpoints miss, by 4.68 ns in all
   fail hold/func/FF: -0.030849 ns (at least 0), u_restamp.fifo_tokens[0][3]$_DFFE_PP_/QN to u_state_banks.g_bank[1].u_ram.u_ram/wdata_in[49]; 30 of 11653 endpoints miss, by 0.1699 ns in all
   fail removal/shift/SS: -0.075173 ns (at least 0), core_rst_n to u_reset_sync.meta_n[1]$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.1503 ns in all
   fail removal/shift/TT: -0.059876 ns (at least 0), core_rst_n to u_reset_sync.meta_n[1]$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.1197 ns in all
   fail removal/shift/FF: -0.048918 ns (at least 0), core_rst_n to u_reset_sync.meta_n[1]$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.09779 ns in all
   fail hold/shift/FF: -0.030849 ns (at least 0), u_restamp.fifo_tokens[0][3]$_DFFE_PP_/QN to u_state_banks.g_bank[1].u_ram.u_ram/wdata_in[49]; 30 of 11653 endpoints miss, by 0.1699 ns in all
   fail unlisted/func: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_reset_sync.meta_n[1] (core_clk). Mend the design, or list them (drafts in build/signoff/esch_slice/crossings/unlisted.toml)
   fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 18360: link 0: ready or command valid high 5 edges into the core reset, after: run core_reset: seed 15492656999339113135, core_clk 1.1110 ns, ts_clk phase 5.718 ns; see /var/
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see build/signoff/esch_slice/mutants/mutants.csv [open: 24 of 30 caught over all modules and 13 of 20 in control logic; the survivors sit in the prefetch, search pen
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see build/signoff/esch_slice/mutants/mutants.csv [open: 24 of 30 caught over all modules and 13 of 20 in control logic; the survivors sit in the prefetch, search
   fail bench_decisions_per_cycle: 0.999 (at least 1) [open: 0.999 in bench run workload, as at the top]

   SIGNOFF FAIL esch_slice (not signed off): 18 passed; failed: gatesim, structure, crossings, power, ir, parasitics, slack, electrical, record; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults
