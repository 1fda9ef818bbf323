Top routed to GDS (r15)
=======================

Run r15 took the top from its floorplan to GDS with the flow of commit
8889cbd, ``make top-route TOP_THREADS=6`` with the routed slice's views of
run r10 (``TOP_SLICE_LEF``, ``TOP_SLICE_LIB``, ``TOP_SLICE_FAST_LIB`` and
``TOP_SLICE_GDS`` pointing at copies of them). The final stage and the GDS
ran with commit 2f47f90, which reads the detailed route directly.

Run r12's detailed route had stopped at 65 to 78 markers on M5 and M6. The
first passes of this run, whose markers the router now writes every pass,
showed where they came from: the core grid's M6 straps ran over the block
pins on M6 at the west and east edges, its M5 straps over the pins on M5 at
the south edge, and its M6 straps ended 0.3 um from the east slices' M6
pins. Those shorts are fixed shapes that no pass can remove. The floorplan
now puts a routing obstruction over each such pin while the grid is built
(12 bands at the slice pins and 1,228 block pins), and the router converged.

The flow SDC also changed. With test_mode free it had timed the reset bypass
and the scan ports at the functional period, which made them the worst
paths at global route in run r12 (-402 and -161 ps). They now carry their
test-mode bounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS (ps)
     - Runtime (s)
   * - placement
     - -37.6
     - -133
     - 55.1 (SS)
     - not read
   * - clock tree and repair at both corners
     - -63.4
     - not read
     - 40.5 (SS), 13.3 (FF)
     - 110
   * - global route
     - -98.9
     - -981
     - 47.1 (SS), 14.5 (FF)
     - 642
   * - detailed route, 7 passes
     - not read
     - not read
     - not read
     - 4,037
   * - extracted, final
     - -238.3
     - -3,154
     - 41.4 (SS), 1.0 (FF)
     - 52

Lines from the reports::

   [INFO DRT-0199]   Number of violations = 5752.
   [INFO DRT-0199]   Number of violations = 1835.
   [INFO DRT-0199]   Number of violations = 1190.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   u_pause.u_bank0.u_ram.u_ram: 598 signal nets cross on M6, 1227 tracks over the spine's 78.6 um, 48.7% use, 14 supply straps
   Total          12078415       1180952            9.78%             0 /  0 /  0

Global routing ended without overflow. Detailed routing peaked at 19.0 GB
and left 678,792 um of wire and 190,874 vias.

At global route the worst path runs from ``pb1_deq_ready`` into slice 1. The
budgets count from the top registers' mean clock arrival, which the clock
tree stage put at 624 ps with placement estimates and the slices' registers
within 75 ps of it. On global-route wires the top registers arrive about
125 ps later and the slices' clock pins about 90 ps earlier, so the ports
into the slices lose about 200 ps. The clock tree is balanced on wire
estimates that do not hold once the tree is routed.

After extraction the worst path is ``scan_in[20]`` into slice 2 in
functional mode (-238 ps). The flow SDC now gives the scan ports no outside
budget, while the functional SDC gives them half the period, so repair never
saw these paths. About 190 pins are over the 0.32 ns slew limit, up to
0.435 ns, because the top has no repair after routing yet.

Picture: ``r15_top_final.png`` (slices and memories with their M6 and M7
straps, the top's cells in green).
