Slice views with derates, and the top build's two outcomes (r58, trial)
=======================================================================

Run r50's fresh top misses flat timing by 8.4 ps at SS in functional mode,
from ``pb3_deq_ready`` into ``u_slice3/u_decision.removed_soon``, while the
top's own sign-off on the slice's views reads +35.2 ps on the same pin. That
top also differs from run r43's although no script changed. This run found
the cause of both. The changes came into the main flow after release 1.0, which run r56 judged
without them.

Why the views read 44 ps better than flat timing
------------------------------------------------

The path was timed three ways on run r50's databases: flat (both netlists
with sign-off's SPEF), the slice alone in OpenROAD with the session that
writes its views, and the top with the slice's view.

.. list-table::
   :header-rows: 1

   * - Part of the path at SS
     - Slice alone, as the view is written
     - Flat
   * - Pin to D, ``input73`` and seven cells
     - 303.8 ps at no input slew, 317.7 ps at 60 ps
     - 317.9 ps, 62 ps of slew at ``input73/A``
   * - Clock pin to ``removed_soon/CLK``
     - 189.7 ps
     - about 194 ps
   * - Setup constraint of ``pb_deq_ready`` (fall)
     - view: 128.1 ps
     - 152.6 ps at no slew with derates, 166.9 ps at 62 ps

The view's 128.1 ps is what the path gives without derates:
303.8 / 1.05 + 38.45 - 189.7 / 0.95 = 128.05 ps. ``write_timing_model``
leaves ``set_timing_derate`` out on purpose, so the 5% late data and 5%
early capture of the slice's own logic and tree never reach the top, whose
derates apply to cell delays and not to the view's check arcs. The view's
scalar constraints also assume a sharp edge at the pin, where the top's long
wire into slice 3 gives 62 ps. In the flat run the slew at the slices' input
buffers reached 209 ps (``u_slice3/input136``). Together the two make up
about 38 ps of the 44 ps, and the rest is the port budget's reference:
flat timing finds the register nearest the mean arrival among all 21,000
registers, the top among its own.

The fix times each data input's worst setup and hold again in the same
session after the view is written, with the derates in place at input slews
of 0, 40, 80, 160 and 320 ps, and once without derates at no slew. The
latter must equal the view's own value within 0.05 ps, which it did for all
612 arcs of the slow view (the reset's one setup arc, timed only through its
exceptions, is kept). ``scripts/view_constraints.py`` then writes each arc as
a table over the input slew. With derates the setup values rise by 14.7 to
27.9 ps and the hold values by 15.1 to 21.9 ps at no slew. On run r50's top
the top's timing with the new slow view reads the path at -3.0 ps (+35.7 ps
with the old view), the only boundary path under zero.
``make view-constraints-bad`` feeds the script a table whose fall setup of
``pb_deq_ready`` is 23.5 ps off, which it rejects::

   pb_deq_ready fall setup: view 128.1069 ps, timed 104.595 ps without derates

Writing the views takes about 5.5 minutes a corner at 4 threads in place of
one.

Why two builds of one top differ
--------------------------------

Run r50's top matched run r43's up to the stage after the tree, whose
database differed. From run r50's tree database, that stage was run 13 times
at 4 threads and 3 times at 1 thread, with the database written after each
step in 4 of the runs:

.. list-table::
   :header-rows: 1

   * - Step of the stage
     - Results over the runs
   * - ``repair_design``, ``repair_timing`` (setup, hold), ``detailed_placement``
     - one database every time
   * - ``optimize_mirroring`` at 4 threads
     - two databases, 8 and 5 of 13 runs (two cells mirrored differently)
   * - ``optimize_mirroring`` with the thread count set to 1 around it
     - still two databases
   * - the whole stage at 1 thread
     - one database in 3 of 3 runs

The next stage (clock balance on global-route wires) gave one database in 3
of 3 runs from one input. So mirroring alone decides between the two tops,
and run r43's top came from one outcome and run r50's from the other. The
branch drops ``optimize_mirroring`` from the top's placement and tree-repair
stages, which it ran for 0.2% of wire length.

The top's ECO alignment on run r50's top
----------------------------------------

Run r51's ECO stage (the slices aligned to the middle of the top's registers)
was run on run r50's routed top as well: 11 swaps in front of the slices'
clocks, slice 1 from +38.4 to -1.1 ps of the middle at SS and slice 3 from
+35.5 to +0.5 ps, setup +7.9 ps and hold +10.3 ps on the top's own timing.
Flat timing then misses by 4.5 ps at SS in functional mode, from
``pb1_enq_valid`` into slice 1, and passes in the three other sessions. The
alignment moves the slack between the slices but leaves the views' error in
place, so it does not replace the fix above.

Top built on the new views
--------------------------

The branch then built the top from synthesis on the new views, without
mirroring and with run r51's ECO stage. Placement read -9.7 ps at SS (run
r50: -5.9 ps). After the tree's repair the top read -95.8 ps at SS, on
``pb3_enq_valid`` into slice 3, whose pin saw 198 ps of slew on placement
wires and so a setup constraint of 223.6 ps from the new table (run r50:
-19.1 ps). Global routing's repair took that path back: -35.5 ps at SS on the
top's own configuration path as in run r50 (-35.0 ps), 0 overflow, and hold
-1.2 ps at FF before the ECO stage (run r50: +29.1 ps), the hold constraints
being 15 to 22 ps larger. Detailed routing ended with 0 markers (4,538 s,
17.4 GB at 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r50's top, release 1.0
     - Top on the new views
   * - Setup at SS after the ECO stage, top's own timing
     - +7.2 ps
     - +3.0 ps (-160.5 ps routed, before it)
   * - Hold at FF after the ECO stage
     - +10.3 ps
     - +9.1 ps
   * - Instances touched by the ECO stage, SLVT share
     - 213 (1.15%), 1.14%
     - 304 (1.66%), 1.18%
   * - Sign-off ``--only`` slack, parasitics, clocks, electrical
     - pass (run r56)
     - pass (setup +3.0 ps, hold +9.1 ps)
   * - Flat timing, func at SS (setup)
     - -8.4 ps
     - +1.3 ps, on slice 0's scan output to ``scan_out[3]``
   * - Flat timing, func at FF (hold)
     - +6.8 ps
     - +2.0 ps
   * - Flat timing, shift at SS and FF
     - pass
     - pass (hold +22.4 and +3.4 ps)
   * - Clock arrival spread, SS and FF
     - 158.9 and 141.0 ps
     - 109.2 ps (within 111) and 122.5 ps

Flat timing passes in all four sessions on a top built from synthesis, the
first time for a fresh build, and the clock check passes at SS. At FF the
slices' own trees still spread over more than the limit, as runs r51 and
r54 found. The ECO stage's alignment moved slices 1 and 3, which the tree
clocked 30.1 and 24.2 ps late, to within 1.5 ps of the top's middle at SS.
The route of the alignment session's 11 nets took 1,691 s, and its trimmed
copy kept 36 router markers between objects that the session left alone,
which the stage reports and passes over as before. DRC, LVS, IR drop, the
bench and the rest of the sign-off checks were not run on this top, nor the
scan simulations.

Rev B on that top
-----------------

Rev B's rounds then ran on that top with the Rev B slice's views written the
same way. Round 1 touched 197 instances (1.08%) and round 2 none:

.. list-table::
   :header-rows: 1

   * - Figure at 1,066.667 ps
     - Release 1.0 (run r56)
     - Rev B on the new views
   * - Setup at SS, hold at FF, top's own timing
     - +10.4 ps, +10.3 ps
     - +13.1 ps, +10.1 ps
   * - Sign-off ``--only`` slack, parasitics, clocks, electrical, frozen, equiv
     - pass
     - pass
   * - Flat timing, func at SS (setup) and FF (hold)
     - -16.2 ps, +6.7 ps
     - +2.8 ps, +1.2 ps
   * - Flat timing, shift at SS and FF
     - pass
     - pass (hold +22.3 and +1.1 ps)
   * - Clock arrival spread, SS and FF, against 106.7 ps
     - 158.9 and 141.0 ps
     - 109.3 and 122.5 ps

Flat timing passes in all four sessions at both revisions on tops built
from synthesis with the new views. The hold margins in flat timing are now
small (+1.1 to +2.0 ps at FF), since the views no longer hide the slices'
early clocks from the top's hold repair, which kept its own margin.

Not run
-------

DRC, LVS, IR drop, the bench checks and the scan simulations on either new
top, and a full ``make signoff``, which must build every level again because
the views change the top from synthesis.
