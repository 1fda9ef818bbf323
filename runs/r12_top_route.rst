Top clock tree and global route with the routed slice's views (r12)
===================================================================

Run r12 took the top of commit 0c71baa, with the views that the routed slice
of run r10 gave (written from its final database and parasitics, one corner a
session), through synthesis, placement, the clock tree, repair at both
corners and global routing, at 6 threads, with ``make top-final
TOP_THREADS=6`` and the views copied beside the top's build. Detailed routing
(commit 0851491, 6 threads) ran for 1 hour 50 minutes and 10 passes, from
6,336 markers after the first to 65 to 78 in the last three, and was stopped
as not converging. The top therefore has no final database, GDS or sign-off
run yet.

The slice's view gives its own tree delay as 268 ps. The tree builder reads
it and starts each slice's branch that much earlier, which puts the slices'
registers within -74 to +35 ps of the mean arrival at the top's registers
(624 ps). The tracker memories hang on the register tree and are clocked
104 and 108 ps after that mean.

.. list-table::
   :header-rows: 1

   * - Stage
     - SDC
     - Setup WNS, SS (ps)
     - Setup TNS (ps)
     - Hold WNS, FF (ps)
     - Runtime (s)
   * - placement
     - flow
     - -37.6
     - -168
     - 55.1 (SS)
     - 150
   * - repair after the tree
     - flow
     - -341.7
     - -25,610
     - 13.3
     - 152
   * - global route and repair
     - flow
     - -402.6
     - -32,774
     - 13.4
     - 1,026
   * - global route
     - functional
     - -163.0
     - -3,172
     - 42.0 (SS)
     -

The flow SDC frees test_mode, so it also times the reset's test-mode bypass
from ``core_rst_n`` across the die, which gives its worst paths; the
functional SDC holds test_mode low. In functional mode the worst paths run
from the top's ``scan_in`` pins on the north edge to the slices' scan inputs.
1,019 hold buffers went in after the tree and 212 at global route.

Global routing ended without overflow, at 9.8% of the resources. The
tracker memories carry these nets on M6 (review finding R11)::

   u_pause.u_bank0.u_ram.u_ram: 584 signal nets cross on M6, 1227 tracks over the spine's 78.6 um, 47.6% use, 14 supply straps
   u_pause.u_bank0.u_ram.u_ram: 890 signal nets cross on M6, 2603 tracks over the memory's 166.6 um, 34.2% use, 32 supply straps
   u_pause.u_bank1.u_ram.u_ram: 523 signal nets cross on M6, 1227 tracks over the spine's 78.6 um, 42.6% use, 14 supply straps
   u_pause.u_bank1.u_ram.u_ram: 713 signal nets cross on M6, 2603 tracks over the memory's 166.6 um, 27.4% use, 32 supply straps

The markers left in detailed routing were shorts and spacing on M6 and M5::

   Viol/Layer          M3     V4     M5     M6
   CutSpcTbl            0      1      0      0
   Metal Spacing        1      0      8     13
   Short                0      0     10     29
   eolKeepOut           0      0      3      0

Where they lie has not been read, since the router writes its marker file
only at the end.
