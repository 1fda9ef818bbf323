Top with the reset bound counted from the pin (r43)
===================================================

Run r43 built the top again from placement to GDS on run r38's slice views,
after commit a2c1655 changed the reset constraints, with ``TOP_THREADS=4``
and the flow of commit a2c1655 (ECO stage as in run r40). Every stage from
placement on read the changed SDC, so make ran each of them again.

Cause
-----

Flat timing of run r40 failed at SS in functional mode on ``core_rst_n``::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_slice0/_091170_/A1 (internal path endpoint)
                             0.00  680.77 v input external delay
                                  1185.27   data arrival time
                          1111.00 1111.00   max_delay
                                   -74.27   slack (VIOLATED)

The block SDC bounds each reset to one ``core_clk`` period from the pin with
``set_max_delay -ignore_clock_latency``, as its comment, the integration
notes and the plan state. The reset's input delay, however, was given like a
data port's, against the mean clock arrival at the port registers
(``at_mean_arrival``), so the path started 680.8 ps after the clock edge and
the bound left the reset 430 ps from the pin. Both levels met their own
budgets only because the top's flow SDC bounded the path to the slices'
reset pins by the same 1,111 ps, with nothing left for the slice.

Fix
---

The resets have no launching register, and their bound ignores clock latency,
so their input delay now counts from the clock edge at the pin
(``set_input_delay -clock core_clk 0``) in both modes of the block. The
flow's SDC gives the top half of the period up to the slices' reset pins
(555.5 ps) and keeps the whole period to its own synchronizers, since each
slice takes half a period from its own pin. The plan's budget table gives
these shares.

On run r40's database, before this run, flat timing at SS in functional mode
with the changed SDC already passed::

   ok   setup func slow WNS 0.0 ps TNS 0.0 ps, worst slack 5.3 ps
   ok   hold func slow WNS 0.0 ps TNS 0.0 ps, worst slack 22.4 ps

Stages
------

The reset's new bound is loose enough that no repair step acted on it, and
every stage gave run r40's figures again: placement -5.89 ps, the tree
-19.1 ps, global route -25.9 ps (flow SDC) with hold +30.0 ps and no
overflow, detailed route from 7,710 markers to 0 (6,335 s at 16.3 GB, beside
other runs), and after the ECO stage +5.0 ps at SS, 197.9 ps of setup at FF
and SLVT 0.77%.

Sign-off
--------

``signoff run signoff/esch.toml -j 7 --record`` took 5,897 s (DRC 5,876 s,
beside the Rev B runs) with a peak of 11.4 GB::

   PASS  slack        42 of 42 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 694 s
   PASS  ir           2 of 2 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 4051 s
   PASS  drc          3 of 3 items passed, 5876 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS esch: 30 passed; not applicable: frozen, antenna, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals run r40's: setup
+5.0 ps at SS, hold +1.2 ps at FF, port register skew 53.5 ps, clock pin slew
27.0 ps, drop 1.87% (VSS), power 578.2 mW, 0 DRC markers.
