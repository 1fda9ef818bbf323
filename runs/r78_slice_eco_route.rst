Slice ECO route on the head's layout (r78)
==========================================

Run r78 ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record
SIGNOFF_LOCK=`` on a clean clone of commit ad960e0 (RTL of commit 7aa2931),
continuing run r77's build folder from the tree stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement, after repair (run r77)
     - -28.6 ps, TNS -416 ps
     -
     -
   * - After the tree
     - -45.6 ps
     - +9.7 ps at FF
     - 749 hold buffers
   * - Global route
     - -87.5 ps
     - +8.0 ps at FF
     - overflow 0, 1,575 hold buffers, 2,411 s
   * - Detailed route
     - -103.2 ps (extracted)
     - +13.5 ps at FF
     - 0 markers, 2,187 s, 25.2 GB at 12 threads
   * - ECO stage, threshold swaps
     - +10.0 ps
     - +4.8 ps at FF
     - 395 instances swapped (0.59%), 2 more for hold

Hold stayed under the 5 ps that the stage keeps for flat timing, so
``repair_timing -hold`` added six buffers (worst endpoint
``u_decision.current_ecid[1]$_DFFE_PP_/SI``, +10.7 ps after them) and the
stage routed their nets. The route left 49 markers and the stage stopped::

    eco: 12 nets to route
    eco: 0 nets unrouted, 49 router markers
    Error: eco_hold.tcl, 56 eco: the detailed route left 0 nets unrouted and 49 markers

Forty-eight of them were spacings between the rails and the 20 clock nets
that carry the tree's non-default rules (``CTS_NDR_0`` to ``CTS_NDR_7``),
spread over the slice at the root and gate buffers, on wires that the
session did not touch. The full route had left none. The last was a short
between a hold buffer's net and the net of the cell it abutted.

The make that drives the steps then started the top's build and Rev B's
slice build, whose steps wait only for the slice's build step to end and not
for it to pass; both rebuilt the slice's ECO stage in the same folder at
once, and the run was stopped.

Trials
------

Each trial ran the hold session alone on the same swapped database (the
swaps repeat exactly: the database matched byte for byte) at 6 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Markers
     - Time
   * - non-default rules taken off
     - 1 (the short at the new pin)
     - 625 s
   * - the same, with two more marker passes
     - 1 (a short at the same pin, to another neighbour)
     - 707 s
   * - rules off, new cells padded by a site on each side
     - 1 (a short at another hold buffer's pin)
     - 670 s
   * - rules off, the marker nets' wires destroyed and routed again, up to three rounds
     - 1, with one net left without guides: the incremental global route
       gave guides only to a net whose pins changed
     - stopped in round 3
   * - rules off, padding, and routed nets within 2 um of a changed cell keep
       their guides so that the passes can move them
     - 0, no net unrouted
     - 752 s

Commit 45ba2f1 takes the last trial into ``esch_eco_route`` and
``esch_eco_end``, which every ECO session that adds cells calls, and commit
628c509 has ``make signoff`` start no step whose build step failed.
