Placement of the joined S1 and S3 RTL (r66)
============================================

Run r66 takes the slice RTL of run r60 (commit 1b20855, the joined waiting
and activation buffer design with the held-clear drop and the dead-owner
hand-over) through the slice's own flow, from synthesis to detailed placement
and its timing report, at 4 threads with the flow scripts of that commit.
It is the first synthesis and placement of the joined RTL. Release 1.0's
slice (run r50's database, frozen RTL d0aea77) is the reference, read with the
same script at the same stage.

Scan chains
-----------

The scan stage replaced 4,806 flops, against 4,764 in the frozen RTL, and
the stitching stage stopped::

   Error: stitch.tcl, 6 scan: 4806 flops do not fit 8 chains of 600

The estimate of runs r57 and r60 (about 4,793) was 13 flops low. The plan's
eight chains of at most 600 flops hold 4,800. To read the placed timing, the
limit was raised to 601 in a copy of the settings outside the repository;
the flow itself was not changed.

Area and timing
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (run r50)
     - Joined RTL (r66)
   * - Synthesis, cells
     - 56,605
     - 61,441
   * - Synthesis, area with macros (um2)
     - 13,786.6
     - 14,241.8
   * - Scan flops
     - 4,764
     - 4,806
   * - Detailed placement, area with macros (um2)
     - 14,962 (53%)
     - 15,607 (55%)
   * - Global placement, WNS (ps)
     - -256.2
     - -467.9
   * - After repair, WNS (ps)
     - -19.2
     - -169.5
   * - After repair, TNS (ps)
     - -2,742
     - -296,445
   * - Detailed placement, WNS (ps)
     - -22.3
     - -170.8
   * - Endpoints under -20 ps at placement
     - 2
     - 3,567

The release slice grew by 407 um2 from detailed placement to its final
database, and its utilization was 54.41% (run r56). The joined RTL starts
645 um2 higher, which is about 2.3 points of utilization within the same
outline, so with the same growth it would end near 56.7% against 52% within
2 points, and the die area goal leaves no room to widen the outline.

Paths
-----

The failing endpoints were grouped by the register names at both ends
(``find_timing_paths`` on the placed database with placement parasitics, every
endpoint under -20 ps). The startpoints that carry most of them:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoints under -20 ps
     - Worst slack (ps)
   * - ``u_restamp.fifo_ecid``
     - 1,298
     - -170.8
   * - ``u_ingress.message_valid``
     - 1,000
     - -153.7
   * - ``u_writeback.g_entry``
     - 493
     - -158.3
   * - ``u_search.u_queue.head``
     - 391
     - -113.7
   * - ``u_ingress.act_set_ecid``
     - 60
     - -135.4
   * - ``u_decision.pending_deficit``
     - 60
     - -112.0
   * - ``u_config.aux_ecid``
     - 16
     - -170.8

The E-CID of the clear that enters the activation buffer
(``u_restamp.fifo_ecid``) is compared with every candidate queue entry and
search stage word, and the compare then gates the pending words, the
write-back queue's held word and the search summary, all in one cycle (the
drop added in run r60). The ingress message's valid bit selects the
prefetch queue's words and parameters and the write-back queue's entries
through the same kind of wide match. The write-back entries feed the
prefetch queue's word. Each of these needs the compare registered a cycle
ahead, or the match split over two stages with the hazards that the
split opens, and each register stage costs flops that the chain budget no
longer has.

Conclusion
----------

The joined RTL of run r60 cannot replace the frozen RTL as it stands: it
needs about 150 ps more than the period at placement, 6 flops more than the
scan chains hold and about 2.3 points of utilization that the outline does
not have. The review cases S3 and S1 stay open in the frozen RTL. The next
step is a version of the joined design that registers the clear and message
matches (first the three startpoints above) and pays for the new registers
with flops taken out elsewhere, synthesized and placed before any more bench
work.

Not run
-------

The clock tree, routing, extraction and sign-off were not run on the joined
RTL. The paths were read at the slow corner with ideal clocks and placement
parasitics only. The RTL changes of run r62, made at the same time, were not
synthesized.
