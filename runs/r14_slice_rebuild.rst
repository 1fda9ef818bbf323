Slice rebuilt from a clean build, and an ECO trial on it (r14)
==============================================================

Run r14 built the slice from synthesis to GDS in an empty build folder with
the flow of commit c937f5e, ``make slice-gds NUM_CORES=6
SLICE_CORES_droute=8``. Against run r10, the scan port buffers are named
without brackets and the shift SDC skips removal at the reset synchronizer.
The final stage ran with the flow of commit 35aa0ab, which reads the
detailed route as r10 did.

Every stage gave r10's figures again, so the layout is the same apart from
the names: setup -36.5 ps after the tree and repair, -38.3 ps with hold at
25.7 ps (SS) and 10.0 ps (FF) after hold repair, five router passes from
21,387 markers to none, and -67.5 ps of setup and -30.8 ps of hold at FF on
the extracted final database, with 52% utilization. The 32 nets whose
parasitics run r11 missed all touched a bracketed scan buffer, and the
parasitics of the new layout are complete (run r16).

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime (s)
     - Peak memory (GB)
   * - synthesis to detailed placement
     - about 650
     - 1.1
   * - clock tree, repair at SS, hold repair
     - 1,330
     - 1.5
   * - global route and repair
     - 2,334
     - 2.1
   * - detailed route, 8 threads
     - 4,848
     - 22.4
   * - final (extraction and reports)
     - 152
     - 2.1

ECO trials
----------

The ECO stage (``make slice-eco``) reads the routed slice, extracts it and
reads the wires at both corners, then repairs slew, setup at a 10 ps margin
and hold at a 10 ps margin. Its first pass on this layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS, FF (ps)
   * - extracted, before repair
     - -67.5
     - -4,682
     - -30.8
   * - after repair, extracted wires with repaired nets unestimated
     - -27.0
     - -170
     - +10.0

Repair resized 194 cells and swapped 239 pins for setup, inserted 200 hold
buffers and 20 slew buffers, 225 cells in all. It could not insert setup
buffers, because the nets that it changes have no wire estimate while the
rest carry extracted wires (RSZ-0075). Giving it placement estimates first,
or the detailed-routing source, stopped it (EST-0104 and RSZ-0074).

The fill goes back where it stood except under the 426 new, resized or moved
cells, and 1,465 plain fillers close the gaps in 157 rows. An earlier trial
that placed all fill afresh gave 6,439 router markers against the wires that
stayed. The incremental detailed route then grew past 28 GB in its first
pass and was stopped by the kernel twice, at 8 threads, so the ECO is kept
out of the chain to the final database, and its repaired timing has not been
read on routed wires. A trial at 4 threads grew to 26 GB within 11 minutes of
its first pass as well, and was stopped by hand.
