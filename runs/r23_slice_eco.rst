ECO stage on the routed slice (r23)
===================================

Run r23 found why the ECO stage's detailed route grew past 26 GB and ran the
reworked stage on the routed slice of run r20 (RTL of commit 146f2c3, flow
of commit daf7242, routed at 8 threads in 6,250 s and 23.2 GB). The trials
ran at 4 threads on copies of the routed slices of runs r10 and r20.

Cause
-----

The stage extracted the routed wires, repaired and routed the changed nets,
all in one session. The earlier trial's router lines::

   [INFO DRT-0157] Number of guides:     608203
   [INFO DRT-0184] Done with 279263 vertical wires in 10 frboxes and 198499 horizontal wires in 4 frboxes.
       Completing 30% with 1015476 violations.
       elapsed time = 00:07:45, memory = 25729.27 (MB).

Three things add up there.

* Extraction rewrites the routed wires of the database in the session.
  ``drt::check_drc`` over a 20 x 20 um window of run r20's routed slice
  found 15 markers as routed, 43,280 after ``extract_parasitics`` in the
  same session, and 41,753 in the database that the stage handed to the
  router. The router then met about a million markers in its first pass.
* Every net kept its global-route guide, so track assignment laid out all
  60,588 nets again (above) where 701 open nets need 3,209 and 2,266 wires.
* Every pass of the router builds every clip of the die, whatever is open,
  and keeps a quarter of the clips in memory at once. The thread count and
  the allocator change little, the clip size does.

First pass of the router on copies of run r10's routed slice, 4 threads:

.. list-table::
   :header-rows: 1

   * - Router input
     - Memory at 10% of the first pass
     - Where it was stopped
   * - unchanged, every guide kept, no extraction
     - 7.7 GB
     - past 9 GB
   * - 701 nets opened, guides on them only
     - 6.8 GB
     - 8.9 GB
   * - the same, two allocator arenas
     - 6.7 GB
     - 9.0 GB
   * - the same, clips of 21 gcells
     - 4.9 GB (7.9 GB at 20%, 170 markers at 30%)
     - 9.0 GB
   * - after the repair, extraction in the session, router's own passes
     - 7.9 GB
     - 14.6 GB at 20%

Fix
---

* Extraction runs in a session of its own (``flow/slice/eco_extract.tcl``),
  and the ECO session reads its parasitics. The stage saves its database
  before it extracts the result.
* Only the nets that lost their wires keep their guides. A net whose cell
  moved or changed master loses its wires, because the incremental global
  route drops them for every net of a resized cell anyway, a change of
  threshold flavour included.
* The router's passes run one at a time in clips of 21 gcells: one
  incremental pass that routes the open nets, then four passes that rip up
  only around markers, with the clips shifted. A marker pass in the router's
  own clips of 7 gcells passed 16.5 GB on run r20's slice.
* The repair may use SLVT cells, and the stage fails if their share passes
  the slice's 10%. It reports the instances that a round touches, the share
  that Rev B's rounds are held to, and a round for another period sets
  ``ESCH_ECO_PERIOD``.
* ``make slice-eco`` runs the extraction session and the ECO session.

Result on run r20's routed slice
--------------------------------

The stage's first session extracted the routed slice in 57 s and 0.6 GB.
The repair session read those parasitics at both corners and took 10.2
minutes and 2.9 GB before its route:

.. list-table::
   :header-rows: 1

   * - Figure (flow SDC, ``scan_en`` free)
     - Routed slice of run r20, extracted
     - After the repair, changed nets unestimated
   * - setup WNS, SS
     - -63.6 ps
     - +10.1 ps
   * - setup TNS, SS
     - -65,992 ps, 2,037 endpoints
     - none under the 10 ps margin
   * - hold WNS, FF
     - +12.5 ps
     - none under the 10 ps margin
   * - slew, SS
     - none over, 6 nets within the 10% margin
     - 8 buffers on those nets
   * - SLVT share
     - 0%
     - 0.98%

The repair's lines::

   [INFO RSZ-0051] Resized 623 instances: 15 up, 0 up match, 0 down, 608 VT
   eco: 8 cells added, 604 resized (591 of them to another threshold flavour only), 0 removed, 2 moved
   eco: 612 of 63335 instances touched (0.97%)
   eco: 1523 nets changed, 1515 of them lost their wires

The setup repair could not insert buffers (RSZ-0075 on 317 drivers, since
nets it would create have no parasitics), and swaps to SLVT did the work.
The 1,523 open nets are mostly those of the 591 swapped cells, whose wires
the incremental global route drops although their layout is unchanged.

The route of those nets, from the database that the repair session saved
(4 threads):

.. list-table::
   :header-rows: 1

   * - Router pass
     - Time
     - Peak memory
     - Markers after it
   * - pin access
     - 7.5 min
     - 1.8 GB
     -
   * - first pass, clips of 21 gcells, open nets only
     - 18.0 min
     - 11.0 GB
     - 3,944
   * - first pass around markers, clips of 21 gcells
     - 32.9 min
     - 11.8 GB
     - 2,886
   * - the same pass in clips of 7 gcells (an earlier run)
     - stopped after 5 min
     - 16.5 GB
     -

Four passes around markers would take over two hours, so the route was
stopped in the second of them, and the stage stays out of the chain to the
final database (commit 4ebc0ec). The peak of the stage's route stayed at
11.8 GB against more than 26 GB before. Making the
swaps and sizing before the incremental global route opens, so that the
swapped cells keep their wires, stopped the resizer with a crash in the
global router's callback (``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``), so the stage keeps its order. Opening only
the 91 nets whose pins changed, which would leave far fewer markers for the
passes around them, is the next step.

The figures after the route, the final database and a sign-off run on the
repaired slice are therefore not available.

Not run: the whole stage in one go through ``make slice-eco`` (the extraction
session, the repair and the route ran as separate runs of the same scripts,
the route from the repaired database that the repair session saved), a
route that ends clean, and a sign-off run on a repaired slice.
