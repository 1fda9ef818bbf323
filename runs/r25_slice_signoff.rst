Routed slice of run r20: extracted paths and a partial sign-off run (r25)
=========================================================================

Run r25 read the routed slice of run r20 (RTL of commit 146f2c3, flow of
commit daf7242, before any ECO) and ran ``signoff run
signoff/esch_slice.toml --only grid,ir,parasitics,slack,electrical -j 4`` on
copies of its ``6_final.odb``, ``6_final.gds`` and ``1_synth.v``, placed
where the configuration's ``[files]`` name them in an export of commit
2da9072. It took 359 s and 1.6 GB. The verdict was SIGNOFF FAIL::

   PASS  grid         7 of 7 items passed, 94 s
   OPEN  ir           0 of 1 items passed, 172 s
           error run: yosys exited with 1: .../layout/final.v:277010: ERROR: Failed to detect width for identifier \pb_deq_data_26_tie!
   FAIL  electrical   13 of 14 items passed, 350 s
           fail pending/*: nothing fails under the pending row esch_slice:electrical: remove the row
   FAIL  parasitics   0 of 3 items passed, 356 s
           fail SS: 6 of 62946 loaded nets have no or partial parasitics (unrouted or open?): pb_deq_data_31_tie, ...
   OPEN  slack        41 of 42 items passed, 357 s
           fail setup/func/SS: -0.063567 ns (at least 0), u_state_banks.g_bank[7].u_ram.u_ram/rdata_out[0] to
                u_prefetch.u_refill.elapsed[10]$_DFF_P_/D; 1605 of 11676 endpoints miss, by 29.04 ns in all

The IR check and the parasitics of the six tie nets fail for one cause. The
flow of commit daf7242 gives each constant output a tie cell of its own and
names the cell and its net alike (``pb_deq_data_26_tie``), so the written
netlist declares the name twice and the gate-level flattening behind the
power analysis stops on it. The flow now names the cells ``tie_*`` (commit
94c6c5d). With the six cells renamed in a further copy of the database and
nothing else changed, the parasitics check passes (3 of 3 items) and the IR
check runs (965 s, 2.0 GB, 136 mW of workload power at TT as in run r16)::

   OPEN  ir           0 of 2 items passed, 962 s
           fail drop/VDD: 1.0996 % (at most 1), 7.7 mV at clkbuf_memory_2 (41.634, 74.25)
           fail drop/VSS: 1.0076 % (at most 1), 7.05 mV at clkbuf_memory_1 (41.634, 43.74)

The vias that commit daf7242 keeps under the macro rows took the VSS drop
from 3.39% to 1.01%. Both rails now peak at the clock buffers of the
parameter memories on the west side, and both are just over the slice's
1.0% share of the 3% limit.

Against run r16 (layout of run r14):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run r16
     - Run r20's routed slice
   * - setup, SS, func
     - -67.5 ps, 218 endpoints, 4.68 ns
     - -63.6 ps, 1,605 endpoints, 29.04 ns
   * - hold, FF, func
     - -30.8 ps, 30 endpoints
     - +1.7 ps (``time_now[10]`` to ``now[10]``)
   * - slew over 0.32 ns, SS
     - 64 pins, worst 0.349 ns
     - none, worst 0.3163 ns at ``_068920_/A``
   * - VSS drop
     - 3.39% at ``clkbuf_memory_19``
     - 1.01% at ``clkbuf_memory_1`` (tie cells renamed)
   * - VDD drop
     - 0.97%
     - 1.10% at ``clkbuf_memory_2`` (tie cells renamed)

The hold and slew repair after global routing (commit daf7242) removed the
hold and slew misses of run r16. Setup misses by about as much as before,
but at ten times the endpoints, since the new RTL's paths are longer. The
worst path, from the flow's own extraction (``final_timing.rpt``)::

   2   53.8   65.9   66.6  292.2 ^ clkbuf_memory_19/Y (BUFx12f_ASAP7_75t_L)
             132.7   56.3  348.5 ^ u_state_banks.g_bank[7].u_ram.u_ram/rclk (fakeregfile_128x64)
   2   19.6   15.4  239.8  588.3 v u_state_banks.g_bank[7].u_ram.u_ram/rdata_out[0] (fakeregfile_1
   ...
   1   14.7   99.3   74.1 1362.5 ^ _054808_/Y (XOR2x2_ASAP7_75t_L)
                             -63.6   slack (VIOLATED)

The bank's clock buffer stands at the macro's lower corner with 53.8 fF on
its output, and its input shares a net with five other memory buffers, so
the bank's clock arrives late with 132.7 ps of slew, and the read data then crosses a chain
of ten majority gates (the refill's adder). The ECO stage repairs this setup
miss with threshold swaps (record r23).

Not run: the other checks of the configuration, and the IR check on the
database as run r20 wrote it.
