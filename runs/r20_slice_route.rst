Slice routed with the fixed RTL (r20)
=====================================

Run r20 (slice RTL of commit 146f2c3, flow of commit daf7242, ``NUM_CORES=4``,
``SLICE_CORES_droute=8``) was taken from its global route, recorded in
r20_slice_place.rst, through detailed routing, the final database, GDS and
the three timing views (``make slice-gds``, then ``make slice-abstract`` one
corner a session). The views serve the top of run r22.

Detailed routing took 6,250 s at a peak of 23.2 GB. Its log was overwritten
when a later make call with another thread count restarted the stage by
mistake; the restart was stopped after six minutes, before it wrote a
database, and the stamp was set back. The router's report lists no marker.

.. list-table:: Final database, flow's own report (final_timing.rpt)
   :header-rows: 1

   * - Figure
     - Global route (r20)
     - Routed
   * - Setup WNS at SS, func
     - -57.5 ps
     - -63.6 ps
   * - Setup TNS at SS
     - not read
     - -29,548 ps
   * - Hold at FF
     - +14.1 ps
     - +12.5 ps
   * - Router markers
     -
     - 0
   * - Standard cells with taps, utilization
     -
     - 7,321 um2 of cells, 53%

The worst path starts at the read data of state bank 7 and ends in the refill
stage of the prefetch (``u_prefetch.u_refill.elapsed[10]``). The memory's
clock arrives through ``clkbuf_memory_19`` about 60 ps after the registers'
mean, and the flow's clock report gives 200 ps of setup skew between the
pause flop ``pause_clear_q`` (326 ps) and the search's gated stage (156 ps).

A partial sign-off run on copies of this layout is recorded as run r25, and
the ECO stage's trials on it as run r23.
