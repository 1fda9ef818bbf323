Slice of the frozen RTL routed, repaired by the ECO stage and signed off (r38)
=============================================================================

Run r38 built the slice of the frozen RTL (commit d0aea77, the background
pass of review case S6 and the B3 fix) from synthesis to GDS with ``make
slice-gds NUM_CORES=4 SLICE_CORES_droute=6`` on commit 7884a22, whose flow
is that of run r31. Nothing in the flow changed, so the figures below show
what the RTL change alone did to placement and routing. Detailed routing was
held for 16 minutes (15:43 to 15:59 UTC) while another route finished, to
stay within the machine's memory, which changes its time and not its
result.

Causes and fixes
----------------

The worst path after global routing and after detailed routing runs from the
candidate queue's head (``u_search.u_queue.head[0]``) through the bank
compare of the background pass into the read address of state bank 3
(``raddr_in[6]``). Two things make it long. The last gate (an AO21x2) drives
30.2 fF over 205 ps of slew to the memory's pin on its west edge, 143 ps in
the last stage. The memory's clock comes from its own short branch
(``clkbuf_memory_15``), 60 ps ahead of the registers that launch the path::

   1.9   35.3   21.4 1048.2 ^ _059908_/Y (AOI21x1_ASAP7_75t_L)
  30.2  205.3   65.5 1332.0 ^ _094014_/Y (AO21x2_ASAP7_75t_L)
        220.5   77.5 1409.5 ^ u_state_banks.g_bank[3].u_ram.u_ram/raddr_in[6] (fakeregfile_128x64)
   2    54.9   70.7   37.6 1343.1 ^ clkbuf_memory_15/Y (BUFx12f_ASAP7_75t_L)
        93.9   33.7 1376.8 ^ u_state_banks.g_bank[3].u_ram.u_ram/rclk (fakeregfile_128x64)
                            -91.6   slack (VIOLATED)

The ECO stage's threshold swaps recovered the whole of it: 556 cells changed
flavour for setup and slew, 2 for hold, no wire changed, and setup at SS
went from -91.6 ps to +10.1 ps. The early memory clock is the same cause as
the slice's own clock spread (127.4 ps at SS on run r31's slice, run r33),
and it is left for the next tree change, since the ECO stage closed the
slice without it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS, FF (ps)
     - Time
   * - synthesis
     -
     -
     -
     - 56,605 cells, 13,787 um2
   * - repair and detailed placement
     - -19.2
     - -2,742
     -
     - 636 s repair
   * - clock tree and repair
     - -32.9
     - -8,068
     -
     - 2,197 s
   * - global route and repair
     - -81.4
     - -61,643
     - +17.3
     - 5,576 s, no overflow
   * - detailed route, extracted (ECO stage's first session)
     - -91.6
     - -58,266
     - +9.6
     - 7,492 s at 6 threads with 989 s held, 22.7 GB, 0 markers
   * - ECO stage, extracted again, one corner a session
     - +10.1
     - 0
     - +6.8
     - 19 min in six sessions, 4.4 GB
   * - final database and GDS
     - +10.1
     - 0
     - +6.8
     - 252 s and 3.4 GB

Router markers fell 25,542, 5,862, 4,734, 297, 48, 7 and 0 over seven
passes. Run r31 on the B3 RTL stood at -57.0 ps at global route and -48.5
ps routed, so the background pass costs about 24 ps at global route and 43
ps on routed wires before the swaps. The stage's lines::

   eco: 556 cells changed master, 71 pairs of masters, each pair compared in size, site, pin and obstruction shapes
   eco: 0 of 66878 nets changed their routing
   eco: 0 open nets, 0 before
   eco: SLVT share 0.85% of the cells
   eco: hold round 1, 2 swaps to SRAM in all, hold 6.8 ps
   eco: touched 556 of 65409 instances (0.85%)

Own checks
----------

``make check-layout-slice`` on the final database stops at its first
failure, the utilization, so ``scripts/check_layout.tcl`` was also run on
its own::

   FAIL utilization 54.4% (cells with taps 7832 um2, macros 7537 um2, core 28247 um2), outside 48.0 to 54.0
   ok   pins: all on the east edge, packet buffer pins south of the pins from the top
   ok   scan: 8 chains of 595 596 595 596 595 596 595 596 flops, each on one clock, none ending on a first synchronizer stage, reset synchronizers left out
   ok   SLVT 0.85% of 65388 cells, 1.01% of 7778 um2, cap 25.0%
   ok   channels: 21 gaps between macros as planned

The cells with taps grew from 7,390 um2 (run r31) to 7,832 um2, past the
target of 52% within 2 points. The same RTL placed at 53.0% (run r32a); the
rest came with the clock tree and the hold buffers of the tree stage (945)
and of global routing (1,594, where run r31 took 1,266). The outline is at
its area goal, so the miss stands in the pending list (``slice_utilization``)
until the cells shrink.

``make scan-slice SCAN_SLICE_DB=build/esch_slice/6_final.odb``: all 8 chains
shift through the final netlist (``SCAN PASS: 8 chains``, 118 s).

Sign-off
--------

The whole sign-off run ``signoff run signoff/esch_slice.toml -j 12
--record`` on the tree of commit 7143847 with this record's pending list
took 1,180 s and wrote the slice's figures into ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  drc          3 of 3 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1180 s
   SIGNOFF PASS esch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS 0.010135 ns, u_writeback.fold_entry[8] to u_prefetch.b_word[63]
   hold/func/FF 0.006783 ns, u_decision.refill_from[4] to u_prefetch.queue_word[1][4]/SI
   slew/func/SS 0 pins over; worst _083677_/A 0.3195 ns (at most 0.32)
   drop/VDD 0.85786 % (at most 1), 6 mV at u_search.u_leaf.u_ram (221.476, 16.08)
   drop/VSS 0.87814 % (at most 1), 6.15 mV at u_state_banks.g_bank[7].u_ram.u_ram (168.61, 92.16)
   total 137.3 mW on the run test=workload, mode func, corner TT

Not run
-------

The top on this slice's views, flat timing with this slice and the clock
arrival check across both levels were not run. The slice's timing views
were written (``make slice-abstract``, one corner a session) for the next
top.
