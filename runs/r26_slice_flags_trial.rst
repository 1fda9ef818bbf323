Trial of the activity and waiting flags (r26)
=============================================

Review cases S3 and S1 were built as a trial: the 2,048 active flags of the
slice in flops, the waiting flags in the leaf memory's free half, an E-CID
taken out of the search when its word reaches its bank short of tokens for
more than 1,024 ticks, and woken by the background pass. With it the bench
measured 0.997 to 1.000 frames per cycle in one_frame (against 0.520) and
1.000 commands per cycle in a run of 2,047 shaped E-CIDs and one deep unshaped
one (against 0.012), at seeds 0 and 1 and both periods. The trial's slice was
synthesized and placed in the present outline with the flow of this revision
(``make slice-place NUM_CORES=4``, scan chains raised from 8 to 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20 (RTL 146f2c3)
     - Trial
   * - Cells at synthesis
     - 53,637
     - 73,907
   * - Area at synthesis, with macros
     - 13,460 um2
     - 15,770 um2
   * - Flops
     - 4,466
     - 6,869
   * - Utilization after repair (floorplan check)
     - 52%
     - 61.5%, outside 48% to 54%
   * - Setup WNS at placement, SS
     - -33.8 ps
     - -1,173.2 ps
   * - Setup TNS at placement
     - -66 ps
     - -2,506,573 ps

The floorplan check's line::

    FAIL utilization 61.5% (cells with taps 9828 um2, macros 7537 um2, core 28247 um2), outside 48.0 to 54.0

The worst path runs from the candidate queue's head pointer
(``u_search.u_queue.head[1]``) through the find-first over the flop-held
flags and the pass-over test into the search's pending stage
(``u_search.u_pending.drain_after[14]``), 2,211 ps of data against 1,038 ps
required. The new pop condition and the 64-to-1 selection of the flag word
sit in one cycle with the existing find-first.

Of the 2,314 um2 that synthesis added, 700 um2 are the 2,403 new flops and the
rest their set, clear and read logic (6,654 more AO21 cells). The outline,
fixed by the locked die area of 29,870 um2, leaves about 560 um2 at 52%, so
the trial does not fit it even before timing repair.

The trial does not land. It needs its pop path pipelined and its area brought
back within the outline; the flags' update logic is the first place to look.
