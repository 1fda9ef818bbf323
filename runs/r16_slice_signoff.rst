Whole sign-off run of the rebuilt slice (r16)
=============================================

Run r16 is ``signoff run signoff/esch_slice.toml -j 6 --record`` on the
slice of run r14, with the configuration, bench and pending list of commit
35aa0ab. It took about 40 minutes. The verdict was SIGNOFF FAIL: 21 checks passed
and every miss is open on the pending list. The three failed checks are
pending rows that nothing fails under any more (parasitics, power and
record), which are removed since.

Against run r11:

* Parasitics are complete. The 32 nets that run r11 missed all touched a
  scan port buffer whose name held brackets.
* Power and IR ran. The workload draws 136.3 mW at TT. The VDD drop is
  0.97% against the slice's budget of 1.0%, and the VSS drop 3.39% at the
  buffer that clocks one of the memories (``clkbuf_memory_19``).
* Reset removal in shift mode passes at every corner, since the shift SDC
  skips it at the reset synchronizer's stages.
* Structure, crossings and gate simulation pass.
* Mutants: 25 of 30 over all modules (bar 26) and 14 of 20 in control
  logic (bar 14).
* Timing and slew are those of run r10, since the layout is the same: setup
  -67.5 ps at SS, hold -30.8 ps at FF, 64 pins over the slew limit.
* Clocks: skew at the port registers 16 ps against 56 ps, clock slew at most
  37.6 ps against 60 ps.

The tool's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  crossings    3 of 3 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 821 s
   PASS  coverage     4 of 4 items passed, 1042 s
   PASS  routing      6 of 6 items passed, 1107 s
   PASS  bench        15 of 15 items passed, 1107 s
   PASS  macros       15 of 15 items passed, 1116 s
   OPEN  electrical   11 of 13 items passed, 1179 s
   FAIL  parasitics   3 of 4 items passed, 1180 s
   OPEN  slack        39 of 42 items passed, 1182 s
   PASS  corners      11 of 11 items passed, 1182 s
   PASS  rtl          6 of 6 items passed, 1220 s
   FAIL  power        3 of 4 items passed, 1224 s
   OPEN  ir           1 of 2 items passed, 1523 s
   PASS  exceptions   3 of 3 items passed, 1587 s
   PASS  constrained  19 of 19 items passed, 1588 s
   PASS  clocks       10 of 10 items passed, 1588 s
   PASS  sdc          20 of 20 items passed, 1588 s
   PASS  gatesim      24 of 24 items passed, 1598 s
   PASS  drc          3 of 3 items passed, 1870 s
   OPEN  mutants      1 of 2 items passed, 2063 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s

   fail pending/*: nothing fails under the pending row esch_slice:parasitics: remove the row
   fail pending/*: nothing fails under the pending row esch_slice:power: remove the row
   fail pending/*: nothing fails under the pending row esch_slice:record: remove the row
   fail drop/VSS: 3.3863 % (at most 1), 23.7 mV at clkbuf_memory_19 (164.916, 74.52)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   SIGNOFF FAIL esch_slice (not signed off): 21 passed; failed: power, parasitics, record; open: mutants, ir, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The own layout checks pass on the final database (``make
check-layout-slice``)::

   ok   utilization 51.59% (cells with taps 7035 um2, macros 7537 um2, core 28247 um2; cells over the free core 37.2%), target 52.0% within 2.0
   ok   scan: 8 chains of 556 556 557 556 556 557 556 557 flops, each on one clock, none ending on a first synchronizer stage, reset synchronizers left out
   ok   SLVT 0.00% of 59115 cells, 0.00% of 6981 um2, cap 25.0%
   ok   channels: 21 gaps between macros as planned

The figures that ``--record`` wrote are in ``signoff.csv``.
