Slice placement with the fixed RTL (r20)
========================================

Run r20 took the slice from synthesis to detailed placement with the RTL of
commit 146f2c3 and the flow of commit daf7242, ``make slice-gds
NUM_CORES=4 SLICE_CORES_droute=8`` in a clean build, and read the placed
database with ``flow/slice/report.tcl``. The RTL fixes review cases B1 and
B2, most of B3, and sends a prepared candidate that cannot begin its turn
straight to the write-back queue, which brings the sustained rate to 1.000.
The same run goes on to GDS, and its later stages are recorded when they
end.

.. list-table::
   :header-rows: 1

   * - RTL
     - Threads
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - B1 to B3 fixes only
     - 3
     - -70.25
     - -14,957
     - ``u_writeback.held_word[14]``
   * - with the rate change
     - 4
     - -42.24
     - -16,892
     - ``u_prefetch.queue_word[2][57]``
   * - write-back pick in two halves, two-quantum self-advance
     - 3
     - -5.97
     - -45
     - ``u_decision.refill_headroom[19]``
   * - the same, flow of daf7242 (run r20)
     - 4
     - -33.78
     - -66
     - ``u_decision.self_ok``

The first three rows ran on the flow before daf7242 while the RTL was
changed. The first row's worst path ran from the ingress's enqueue register
through the write-back queue's enqueue match, ready vector, round-robin pick
and chosen word (about 35 cells). The write-back queue now forms two picks
in parallel, one that keeps the enqueue's bank and one that skips it, and
the late enqueue match only chooses between them. The start index of the
round robin became a thermometer register.

Lines from the reports of run r20::

   Design area 14553 um^2 52% utilization.
   Timing Repair Buffer                   9547     885.41
   RVT   52603 cells  87.1%
   LVT    7822 cells  12.9%
   SLVT      0 cells   0.0%
   u_decision.self_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1038.13 1071.91  -33.78 (VIOLATED)

Synthesis gave 53,637 cells. Setup is within the 5% target (-55 ps) at the
slow corner. The same RTL placed 28 ps better on 3 threads with the flow
before daf7242, which shows the spread that thread count and small flow
changes give at this stage. The worst path is the new two-quantum flag of
the decision (``self_ok`` and ``double_ok``).

The run went on through the clock tree, hold repair and global routing of
the flow of daf7242, and was stopped in detailed routing so that the top's
route of run r19 had the memory and cores of the machine. Its later stages,
from their reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS (ps)
   * - clock tree and repair
     - -27.1
     - -4,927
     - not read
   * - hold repair
     - -27.1
     - -4,758
     - 14.7 (SS), 8.9 (FF)
   * - global route, after repair
     - -57.5
     - -62,495
     - 28.7 (SS), 14.1 (FF)

Global routing left no overflow (30.6% of the capacity used). Its repair
inserted 1,172 hold buffers with the new 20 ps margin, and the last design
rule repair found one slew violation. The worst setup path after global
routing runs from ``u_ingress.message[62]`` to
``u_decision.pending_tokens[16]``, and 53 ps of clock skew lies against the
worst path after the tree (``u_restamp.written_ecid[1]`` to
``u_writeback.held_word[25]``), so the slice's own tree is the next thing
to improve.

Not run: detailed routing, fill, extraction, sign-off.

Picture: ``r20_slice_place.png``.
