Flat timing, clock arrival and scan shift across both levels (r18)
==================================================================

Run r18 ran the own cross-level checks of commit 408770a on the final
netlists and parasitics that the sign-off runs wrote: the top of run r17
(layout of r15) and the slice of run r16 (layout of r14). The top was built
on the views of run r10, whose layout r14 repeats with the scan buffers
renamed, so the slice netlist of r16 stands for the one that the top holds.
The commands were ``make -k flat-timing clock-tree
FLAT_SLICE_OUT=<r16's output folder> CHECKS_THREADS=2``, and ``make
scan-top SCAN_TOP_DB=build/esch/6_final.odb
SCAN_SLICE_DB=build/esch_slice/6_final.odb``.

Flat timing
-----------

Each session reads both netlists, the top's parasitics and each of the four
slices' parasitics by its instance path, one corner and mode at a time.
Every loaded driver is annotated in all four sessions.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Across slice boundaries, setup / hold (ps)
   * - func, SS
     - -169.7
     - -27,340
     - -62.7
     - -3,874
     - -169.7 / 75.1
   * - func, FF
     - 89.8
     - 0
     - -50.4
     - -5,985
     - 89.8 / 16.5
   * - shift, SS
     - 895.1
     - 0
     - -62.1
     - -3,792
     - 3,324.1 / 75.1
   * - shift, FF
     - 1,010.8
     - 0
     - -49.4
     - -5,834
     - 3,976.4 / 16.5

The worst setup paths at SS in functional mode run from the scan ports into
the slices (``scan_in[20]`` to a slice 2 register, -169.7 ps), which the
functional SDC times at half the period while the flow SDC gave them no
budget, and from slice 1's command buffer to ``pb1_deq_data[19]`` (-145.7
ps). The worst hold paths run from the top's inputs (``pause2_data[11]``,
``cfg_out_ready``) into the top's registers, whose clock arrives late
against the mean that the port budgets count from.

Clock arrival
-------------

``scripts/clock_tree.tcl`` at SS::

   level     kind       clock        pins early_min early_max  late_min  late_max    spread
   all       registers  core_clk    20078     385.3     648.2     448.2     742.5     294.3
   top       registers  core_clk     2174     499.3     648.2     576.5     742.5     166.0
   u_slice0  registers  core_clk     4476     404.1     483.8     470.7     556.6      85.9
   u_slice1  registers  core_clk     4476     453.9     533.6     526.8     612.7      85.9
   u_slice2  registers  core_clk     4476     385.3     463.9     448.2     534.1      85.9
   u_slice3  registers  core_clk     4476     455.5     535.2     528.6     614.5      85.9
   FAIL core_clk arrivals at the registers spread over 294.3 ps at slow, over 111 ps

At FF the spread is 201.8 ps.

The top's registers arrive 576 to 743 ps after the clock pin, and the
slices' registers 448 to 615 ps. The top's tree was balanced against the
slices with placement estimates of its wires, on which the two means lay
within 75 ps (run r15), and the routed tree is slower on the top's side.

Scan shift
----------

All 39 chains of the routed top, with the routed slice's netlist in each of
the four slice instances, shift a pattern through and back::

   SCAN chain 38 length 7 PASS
   SCAN PASS: 39 chains
   scan: compile 32 s, shift 512 s
