Make signoff for release 1.1 (r65)
==================================

Run r65 is ``make signoff SIGNOFF_JOBS=3`` on a clean clone of commit
fabecbc, whose flow carries the derated slice views, the top without its
mirroring step and the slices aligned by the top's ECO stage (runs r51 and
r58). The clone's build folder was seeded with the databases of run r58's
trial top: release 1.0's slice and its Rev B master (run r50's, built from
an empty folder), and a top and Rev B rounds built from synthesis on the
derated views by the same scripts in the trial's own folder. The slice's
views were written again here, came out with the same content, and so the
content stamps kept every build stage of both levels and revisions. Every
sign-off step and own check ran again. The run took 4 hours 9 minutes
beside trial runs.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - slice-build (views written again), revb-slice-build, top-build, revb-top-build (stamps unchanged)
     - pass
     - 863, 1,193, 3, 4
   * - slice-signoff
     - SIGNOFF PASS esch_slice, 28 passed
     - 2,038
   * - check-layout-slice, revb-check-layout-slice
     - FAIL, utilization 54.41% (listed); SLVT 0.85% and 2.11%, channels pass
     - 74, 74
   * - scan-slice, revb-scan-slice
     - pass
     - 162, 120
   * - check-layout-top, revb-check-layout-top
     - pass, SLVT 1.18% and 2.14%
     - 3, 5
   * - scan-top, scan-hold-top, revb-scan-top
     - pass
     - 671, 1,183, 630
   * - revb-slice-signoff
     - SIGNOFF PASS esch_slice_revb, 30 passed
     - 2,819
   * - top-signoff
     - SIGNOFF PASS esch, 30 passed
     - 5,646
   * - bench-figures
     - pass (frames_per_cycle and search_tokens_wakeup open, as listed)
     - 1
   * - clock-tree
     - FAIL, 109.2 ps at SS (passes) and 122.5 ps at FF against 111 ps (listed)
     - 441
   * - flat-timing
     - pass in all four sessions
     - 2,722
   * - revb-top-signoff
     - SIGNOFF PASS esch_revb, 31 passed
     - 7,290
   * - revb-clock-tree
     - FAIL, 109.3 ps at SS and 122.5 ps at FF against 106.7 ps (listed)
     - 369
   * - revb-flat-timing
     - pass in all four sessions
     - 2,468

``make signoff`` exits non-zero, as it must while an own check fails.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - esch_slice
     - esch_slice_revb
     - esch
     - esch_revb
   * - Period (ns)
     - 1.111
     - 1.0667
     - 1.111
     - 1.0667
   * - Setup slack, SS (ps)
     - +10.1
     - +9.2
     - +3.0
     - +13.1
   * - Hold slack, FF (ps)
     - +6.8
     - +6.7
     - +9.1
     - +10.1
   * - Static drop, VDD and VSS
     - 0.86%, 0.88%
     - 0.89%, 0.90%
     - 1.53%, 1.87%
     - 1.59%, 1.94%
   * - Port register skew, SS (ps)
     - 19.2
     - 19.2
     - 42.9
     - 42.9
   * - Clock pin slew, TT (ps)
     - 37.6
     - 37.6
     - 29.4
     - 29.4
   * - Mutants (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Power (mW)
     - 137.3
     - 141.6
     - 578.2
     - 596.5

The slice's figures repeat those of runs r50 and r56. The top's repeat run
r58's trial: setup -9.7 ps after placement, -35.5 ps at global route with
hold -1.2 ps at FF and no overflow, -160.5 ps routed before the ECO stage and
+3.0 ps at SS and +9.1 ps at FF after it. Rev B's round 1 touched 197
instances of the top (1.08%) and round 2 none. The port registers spread
over 42.9 ps against 32.3 ps in release 1.0, within 55.6 ps, because the
ECO stage now brings the slices' clock branches to the middle of the top's
registers rather than clocking two slices early.

Flat timing of both levels' final netlists with each slice's SPEF::

   ok   setup func slow WNS 0.0 ps TNS 0.0 ps, worst slack 1.3 ps
   ok   setup func slow across slice boundaries: worst slack 1.3 ps, u_slice0/u_config.parameter_write_data[3]$_DFFE_PP_/QN to scan_out[3]
   ok   hold func fast WNS 0.0 ps TNS 0.0 ps, worst slack 2.0 ps
   ok   hold shift fast WNS 0.0 ps TNS 0.0 ps, worst slack 3.4 ps

Rev B's flat timing at 1,066.667 ps passes too, with +2.8 ps of setup at
SS and +1.2 ps of hold at FF in functional mode (+1.1 ps in shift mode).
Release 1.0 read -8.4 ps (Rev A) and -16.2 ps (Rev B) at SS in functional
mode on paths into slices 3 and 1, which the derated views now show to the
top's repair.

.. figure:: r65_top_final.png

   The top of release 1.1 (the layout picture of the routed DEF with the
   slice's abstract).

Own checks that fail
--------------------

All three are listed misses.

* Slice utilization 54.41% against 52% within 2 points, both revisions
  (pending row ``slice_utilization``).
* Clock arrival at the registers of both levels, 122.5 ps at FF against
  111 ps at Rev A, and 109.3 ps at SS and 122.5 ps at FF at Rev B against
  106.7 ps (pending row
  ``clock_arrival_spread``). At SS Rev A passes at 109.2 ps::

     ok   core_clk arrivals at the registers spread over 109.2 ps at slow, within 111 ps
     FAIL core_clk arrivals at the registers spread over 122.5 ps at fast, over 111 ps

* The bench's one_frame (0.520) and token_wakeup (0.012) rates (pending rows
  ``frames_per_cycle`` and ``search_tokens_wakeup``).

The lock check is not applicable in the clone, which lies outside the folder
that holds the locked limits. ``signoff run --only lock`` on each of the
four configurations in the project's checkout, whose ``signoff/`` folder is
the same, passes.

What this run does not show
---------------------------

The top was not built from synthesis in this call. Run r58 built it from
synthesis with the same scripts in another folder, and the content stamps
matched. Whether a second build of the top repeats it exactly at 4 threads,
with the mirroring step gone, was not tested. The block's derated hand-off
views (run r68) and the records that follow commit fabecbc change no
database.
