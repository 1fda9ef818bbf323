Hand-off views of Rev A (r35)
=============================

Run r35 built the hand-off views of Rev A with the flow of commit 93368b9,
from the final databases of the routed slice of run r31 and the routed top of
run r29, with two threads a session::

   make handoff HANDOFF_SLICE_a=build/sources/reva/esch_slice HANDOFF_TOP_a=build/sources/reva/esch HANDOFF_THREADS=2 NUM_CORES=2

The two source folders hold links to the databases of both runs, which were
only read, and a copy of each level's platform settings. In the top's copy the
paths of run r20's slice views were replaced by those of this hand-off. The
load checks were run again with commit 1d08d63, which also reads every SDC
back and times the functional one, and the bad case with the same commit.

Causes and fixes
----------------

The block's GDS was not built. The target merges the top's DEF with the
slice's GDS of the same hand-off, and first holds the top database's slice
master to the pins of the slice's LEF, since the block's wires end on them.
Run r29 routed the top on the views of run r20's slice, and the slice of run
r31 was rebuilt with its pins placed anew, so 270 of its 277 pins lie
elsewhere::

   FAIL layout: 270 of 277 pins of the top's esch_slice differ from esch_slice.lef (cfg_req_index[0]: M4 267.756 54.576 267.840 54.600 in the top, M4 267.756 54.000 267.840 54.024 in the LEF)
   the top was not routed to this slice's pins

The same check on run r20's slice LEF passes (``ok layout: the top's
esch_slice has the 277 pins of esch_slice.lef``), and the merge run on run
r20's slice views took 36.0 s and 0.88 GB and wrote 143,116,852 bytes, the
size of run r29's own GDS. Rev A's block GDS needs a top routed on the slice
of run r31. Every other view of the top is written from run r29's database
and times its slices by the views of run r31, so it is an estimate of that
pairing.

The fast view of the block is not sound. Its earliest ``core_clk`` rise lies
after its latest, although the slice's fast view and the block's slow and
typical views are in order::

   FAIL esch_fast.lib: core_clk rise clock tree path from 329.5 ps (min) to 252.8 ps (max)

Its fall edge reads 233.9 to 263.3 ps. A timing session on the top's
database with the same fast views and SDC (``report_clock_latency``) read::

      min     max
    313.1         network latency u_pass.stage1_data[471]$_DFF_P_/CLK
            265.4 network latency u_slice3/core_clk
      0.0   241.3 internal clock latency
   ---------------
    313.1   506.7 latency

and at the slow corner 492.2, 407.1 and 305.2 ps (712.3 ps in all). The
view's latest figure is the latency to the slices' clock pins without the
late derate at both corners (265.4 / 1.05 = 252.8 ps, 407.1 / 1.05 =
387.7 ps), so ``write_timing_model`` takes those pins as the tree's ends and
leaves out the slices' own trees. At FF the pins are reached before the top's
registers, and the view's earliest figure, which lies near the top's
earliest register without the early derate (313.1 / 0.95 = 329.6 ps), comes
out larger. Its earliest figure at SS (346.8 ps) was not explained. The check
stays failed until the views are written with the slices' trees.

While the integration notes were written, the power list of run r29's drop
analysis was found to give ``u_slice0`` to ``u_slice3`` 0.0 W, so the top's
drop of 2.07% leaves out the slices' current through the top's mesh. The
notes say so, and the drop must be analysed again with it.

Two faults of the load checks were fixed while they were written. The
netlists hold the physical cells (83,432 in the slice and 171,211 in the top:
taps, fill and decaps), which have no timing view, so a cell without signal
pins is now counted apart. The unannotated drivers of the SPEF (37 in the
slice, 163 in the top) all drive nets without a load, unread inputs and the
clock tree's dummy loads, so only drivers with loads must be annotated.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files and sizes (bytes)
     - Session
   * - GDS
     - ``esch_slice.gds`` 94,462,508 (copy of run r31's); ``esch.gds`` not built
     - merge refused
   * - LEF
     - ``esch.lef`` 386,379; ``esch_slice.lef`` 47,123
     - with the slow Liberty view
   * - Liberty, slice
     - slow 205,020, typical 204,930, fast 204,657
     - 96.6 to 106.0 s, 1.29 to 1.51 GB
   * - Liberty, block
     - slow 1,594,705, typical 1,587,355, fast 1,584,916
     - 57.7 to 64.2 s, 0.77 to 0.93 GB
   * - netlists
     - ``esch.v`` 9,257,218; ``esch_slice.v`` 10,485,663
     - copies
   * - SPEF, each corner
     - ``esch_CORNER.spef`` 36,807,725; ``esch_slice_CORNER.spef`` 121,360,934
     - copies of the final stages' extraction
   * - SDC
     - ``esch.func.sdc`` 961,980, ``esch.shift.sdc`` 888,022,
       ``esch_slice.func.sdc`` 121,183, ``esch_slice.shift.sdc`` 121,674
     - 31.8 to 117.8 s, 0.67 to 1.53 GB

The whole target took 1,134 s with a peak of 1.53 GB and ended with status
2, from the GDS and the two failed checks. ``MANIFEST.txt`` ends with ``not
built: 1 of 22 views``.

The SPEF of each level is the final stage's extraction with the platform's
one set of RC rules, linked under each corner's name. The extraction of the
sign-off runs of runs r31 and r29 on the same databases (one file under the
names of SS, TT and FF) differs from it only in its date line, and for the top
also in its hierarchy divider and escaped names.

Load checks
-----------

``make handoff-check`` read every view back, one corner a session, in 537 s
with a peak of 1.54 GB. The lines of the slow corner, and the failures::

   FAIL layout: 270 of 277 pins of the top's esch_slice differ from esch_slice.lef (...)
   ok   esch_slice: 62055 instances linked to LEF masters and slow timing views (83432 physical cells)
   ok   esch_slice: esch_slice_slow.spef annotates every driver with loads (37 without loads)
   ok   esch_slice: esch_slice.func.sdc names only objects of the netlist, worst setup 10.1 ps and hold 26.3 ps at slow
   ok   esch_slice: esch_slice.shift.sdc names only objects of the netlist
   ok   esch: 18932 instances linked to LEF masters and slow timing views (171211 physical cells)
   ok   esch: esch_slow.spef annotates every driver with loads (163 without loads)
   ok   esch: esch.func.sdc names only objects of the netlist, worst setup -78.8 ps and hold 32.3 ps at slow
   ok   esch: esch.shift.sdc names only objects of the netlist
   ok   esch_slice: 267.84 x 111.51 um, 275 signal pins in the LEF and esch_slice_slow.lib, supplies VDD and VSS
   ok   esch: 596.16 x 301.59 um, 2036 signal pins in the LEF and esch_slow.lib, supplies VDD and VSS
   ok   esch_slow.lib: worst max path from u_esch/pb1_deq_data[22] to pb1_deq_data[22], arrival 820.8 ps, slack 290.2 ps
   ok   esch_slow.lib: worst min path from scan_in[9] to u_esch/scan_in[9], arrival 0.0 ps, slack -44.5 ps
   FAIL esch_fast.lib: core_clk rise clock tree path from 329.5 ps (min) to 252.8 ps (max)

The model's paths are timed with every port at 0 ps from an ideal clock at
the block's ``core_clk`` pin. The worst output leaves 820.8 ps after the
edge at the pin at SS, which is the block's insertion delay and its own part
of the period, and the worst input needs 44.5 ps of hold after that edge,
less than the insertion delay by which the chip's registers are clocked
later.

.. list-table:: Functional timing of each level on its hand-off views and SDC
   :header-rows: 1

   * - Level
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Sign-off before
   * - ``esch_slice``
     - slow
     - +10.1
     - +26.3
     - setup +10.1 at SS (r31)
   * - ``esch_slice``
     - typical
     - +150.2
     - +14.5
     -
   * - ``esch_slice``
     - fast
     - +218.3
     - +7.3
     - hold +7.3 at FF (r31)
   * - ``esch``
     - slow
     - -78.8
     - +32.3
     - setup -61.0 at SS on run r20's slice views (r29)
   * - ``esch``
     - typical
     - +64.4
     - +21.6
     -
   * - ``esch``
     - fast
     - +147.8
     - -0.6
     - hold +3.8 at FF on run r20's slice views (r29)

The slice's views reproduce its sign-off. The top, timed on run r31's slice
views instead of run r20's, loses 17.8 ps of setup at SS and misses hold at
FF by 0.6 ps. Its tree was balanced against run r20's slice, whose views give
a latest internal insertion of 278.0 ps at SS and 217.1 ps at FF, against
305.2 and 241.3 ps for run r31's. The path behind the hold miss was not
read. The checks report these slacks and do not judge them. The SDC of
each mode was written at the slow corner, so at the other corners its port
delays keep the slow corner's reference register, where sign-off would pick
the one of that corner.

``make handoff-check-bad`` planted a renamed slice pin, a dropped net in the
top's SPEF, a tenth of the clock period and a load on a missing port in the
block's SDC, and a latest clock insertion of 1 ps, and every check rejected
its fault::

   FAIL esch_slice: pins only in the LEF: pb_deq_valid_renamed; only in esch_slice_slow.lib: pb_deq_valid
   FAIL esch_slow.lib: max path from u_esch/pb1_deq_data[22] to pb1_deq_data[22] arrives at 1207.541992 with slack -1096.441895
   FAIL esch_slow.lib: core_clk rise clock tree path from 346.8 ps (min) to 1.0 ps (max)
   FAIL esch: esch_slow.spef leaves 1 drivers with loads unannotated and 0 partly annotated (u_time.tick_count\[1\]$_SDFF_PN0_/QN)
   FAIL esch: esch.func.sdc names 1 objects that the netlist lacks

Its layout case fails on Rev A's own views as well, so for this revision it
shows nothing beyond the miss above.

``make integration-tables`` traced the chains on both databases (39 chains,
0 to 31 through the slices at 558 and 559 flops, 32 to 37 in the top at 360
and 361, 38 on ``ts_clk`` at 7) and wrote the tables of the integration
notes.

Not built or not checked
------------------------

- The block's GDS of Rev A, for the pins above.
- Rev B's views. Its rounds have no final databases yet, and its constraints
  must be named in ``HANDOFF_SDC_esch_slice_func_b`` and the three other
  variables of that form.
- The block's Liberty views against flat timing of both netlists with their
  parasitics, beyond the single path of the model check and the timing of
  each level above.
- DRC and LVS of the views. The slice's GDS is the one that run r31's
  sign-off judged.
- The shift-mode SDC is read back for its names only, not timed.
