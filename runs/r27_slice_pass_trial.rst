Trial of the per-bank background pass with the B3 fix (r27)
===========================================================

The background pass was rebuilt for review case S6: one word pointer per
bank, a visit of the free bank that has waited longest, a prefetch read of
the word at a bank's pointer counted as its visit, and an overdue bank's port
taken after 24 cycles, during which a candidate that reads the same bank or
parameter memory waits one cycle. The command buffer's report of removals
(review case B3) was built with it. The bench measured 1.000 decisions per
cycle in one_bank (against 0.969) at seeds 0 and 1 and both periods, and the
seed sweep (``tests/seeds/run.sh``) passed 200 of 200 runs of one_busy and
one_frame at both periods. The slice was synthesized and placed in the present
outline with the flow of this revision (``make slice-place NUM_CORES=4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20 (RTL 146f2c3)
     - Trial
   * - Cells at synthesis
     - 53,637
     - 55,948
   * - Area at synthesis, with macros
     - 13,460 um2
     - 13,690 um2
   * - Flops
     - 4,466
     - 4,740
   * - Utilization after repair (floorplan check)
     - 52%
     - 53.6%
   * - Setup WNS at placement, SS
     - -33.8 ps
     - -928.0 ps
   * - Setup TNS at placement
     - -66 ps
     - -2,080,034 ps

The worst path runs from the candidate queue's head pointer
(``u_search.u_queue.head[1]``) through the pop condition, which now asks
whether an overdue visit takes the candidate's bank or parameter memory, into
the write-back queue (``u_writeback.g_entry[1].word[23]``): 1,968 ps of data
against 1,040 ps required. The pass's choice of bank is made in the same cycle
as the pop that it may hold.

The trial does not land. The overdue bank and its memory are known a cycle
ahead, so the hold can be registered; that is the next change. The area fits
the outline.
