Top rebuilt with the supply, scan budget and clock fixes (r19)
==============================================================

Run r19 took the top from its floorplan to GDS on the routed slice views of
run r10, the same views as run r15, with ``TOP_THREADS=6``. Floorplan to
global route ran as ``make <build>/groute.odb`` with the flow of commit
a9e2833, except that placement legalized with the default reach (the only
change to ``flow/top/place.tcl`` came after this run's placement, for run
r21). The detailed route, the final stage and the GDS ran with the same
commands as the make rules, directly, so that make would not place again.

It was built to test the fixes of the misses that run r17 found:

- The south row's VSS rail had no via, because half of it lies outside the
  die, and the rows on the south and north edges are now removed. The earlier
  reading of r17, that the block-pin keep-outs on M5 cut the straps, was
  wrong: three VSS straps reached the rail and still had no via on it.
- The flow SDC gives the scan ports their functional budget again.
- The tracker memories each get a clock buffer of their own beside the
  pin.
- The clock tree is built from BUFx16f and BUFx12f with buffers every
  60 um. A first tree with the default list left a BUFx8 driving 14 leaf
  buffers over 190 um and 100 fF, and 20 leaf inputs at 352 ps of slew on
  global-route wires.
- A new stage between the tree and global routing balances the slices
  against the top's registers on global-route parasitics.
- Global-route repair bounds wire length at 120 um, since the slice views
  carry no transition limit and a scan port's net ran 35 fF unbuffered to a
  south slice (330 ps of slew at the fast corner), and repairs the design
  rules twice after hold repair.

Balance on global-route wires (``balance.txt``)::

   round 1: u_slice1 registers at 533.4 ps, top's mean 574.5 ps, 2 delay buffers added
   round 1: u_slice3 registers at 534.4 ps, top's mean 574.5 ps, 2 delay buffers added
   round 2: u_slice1 registers at 538.5 ps, top's mean 553.5 ps, 1 delay buffers added
   round 2: u_slice3 registers at 539.0 ps, top's mean 553.5 ps, 1 delay buffers added
   after: u_slice0 registers at 569.4 ps, +22.0 ps from the top's mean 547.4 ps
   after: u_slice1 registers at 555.6 ps, +8.2 ps from the top's mean 547.4 ps
   after: u_slice2 registers at 574.1 ps, +26.8 ps from the top's mean 547.4 ps
   after: u_slice3 registers at 556.9 ps, +9.5 ps from the top's mean 547.4 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - -22.9
     - 48.0 (SS)
     -
   * - clock tree and repair
     - -34.7
     - 44.0 (SS), 12.2 (FF)
     - slices 30 to 39 ps after the top's mean at the tree
   * - global route and repair
     - -112.0
     - 74.3 (SS), 20.7 (FF)
     - no overflow, 2,031 hold buffers (30 ps margin), no slew over
   * - detailed route (3,567 s, 16.9 GB)
     - -112.8
     - 58.2 (SS), 16.1 (FF)
     - markers 6,057, 1,735, 1,183, 41, 2, 2, 0

M6 over the tracker memories after global routing: 599 and 528 nets over
1,227 tracks of the spine (48.8% and 43.0%).

The worst setup path in the flow's reports runs from ``pb1_deq_ready`` into
slice 1, whose view asks 175 ps of setup at that pin. It is not all real:
the flow reads the SDC before global routing, so ``at_mean_arrival`` picks
its reference register on placement estimates, and on global-route wires
that register is clocked at 652.6 ps against a mean of 583.8 ps. The port
budgets then start about 70 ps late. Sign-off reads the SDC with the final
parasitics. The flow should read the SDC again once global-route
parasitics exist.

Sign-off
--------

``signoff run signoff/esch.toml --only placement,macros,grid,routing,antenna,ir,drc,lvs,parasitics,slack,clocks,electrical -j 4``
on the configuration of commit dd1d4b3, against run r17 on the layout of
r15:

.. list-table::
   :header-rows: 1

   * - Check
     - r17
     - r19
   * - grid
     - 125 VSS pins cut off near the south edge
     - passes
   * - ir
     - not measured
     - passes, VDD 1.69%, VSS 1.79%
   * - lvs
     - VSS open, reserved dequeue bits shorted
     - reserved dequeue bits 25 to 28 shorted in four groups (the r10 slice's
       shared tie net)
   * - slack, setup SS func
     - -212.5 ps, 35 endpoints
     - -92.1 ps, 36 endpoints (scan ports into the south slices), output
       -36.7 ps (``scan_out[7]``)
   * - slack, hold FF
     - -13.5 ps, 52 endpoints
     - -1.2 ps, 1 endpoint (``pause1_data[6]``)
   * - clocks
     - port register skew 56.0 ps, clock slew 105.6 ps at TT
     - port register skew passes, clock slew 141.8 ps at TT on 5 of 2,183
       pins (``u_pause.u_bank0.quotient[10]``)
   * - electrical
     - 198 pins over 0.32 ns, worst 0.435 ns
     - 5 pins over, worst 0.3435 ns
   * - placement, macros, routing, parasitics, drc
     - pass
     - pass

DRC passes (5,207 s, 372 of 1,860 windows, as sign-off draws them). The
grid and IR checks were reported failed only because their pending rows
from r17 were still listed, and the rows are now removed.

Clock arrival across the levels (``make clock-tree`` with this run's
output folder and the slice's of run r16)::

   top       registers  core_clk     2174     422.9     556.5     490.4     645.8     155.4
   u_slice0  registers  core_clk     4476     406.7     485.0     472.8     558.7      85.9
   u_slice1  registers  core_clk     4476     403.0     485.2     471.3     558.4      87.1
   u_slice2  registers  core_clk     4476     410.3     488.6     476.9     562.8      85.9
   u_slice3  registers  core_clk     4476     401.4     483.8     469.7     556.9      87.3
   FAIL core_clk arrivals at the registers spread over 176.1 ps at slow, over 111 ps
   FAIL core_clk arrivals at the registers spread over 147.0 ps at fast, over 111 ps

The four slices now arrive within 9 ps of each other and inside the top's
own range, where r18 had them 80 ps apart and 100 to 150 ps ahead of the
top. The spread (294.3 ps at SS in r18) is now mostly the top's own tree,
155 ps over its 2,174 registers.

Picture: ``r19_top_final.png``.
