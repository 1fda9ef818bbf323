Top's static drop with the slices' current (r37)
================================================

Run r37 analysed the static drop of the routed top of run r29 again, with
each slice drawing the power of its own passing sign-off run. The slice of
run r31 reads 136.47 mW there, so 136.5 mW a slice was used, or 195 mA per
rail at 0.7 V. Run r29 had given the slices no current, so its 2.07% (VDD)
and 1.91% (VSS) held only the top's own 32.7 mW.

Every run read copies of run r29's final database, GDS, netlists and SPEF,
with run r20's slice abstract and GDS, on which that top was routed. The
supply pins of that abstract are the same 20 M6 straps a rail as in run
r31's abstract. Each run was ``signoff run CONFIG --only power,ir -j 2`` from
commit 5c096b9, in an output folder of its own.

Giving the slices their power
-----------------------------

First, run r31's report (SIGNOFF PASS) was put where the top's
configuration names the slice's report. The power list still gave
``u_slice0`` to ``u_slice3`` 0.0 W, and the run repeated run r29's figures
(``ir_report`` below). That report judged run r31's GDS and the slice RTL of
commit 22e8378, while this top stands on run r20's GDS and four slice files
of this revision differ from those it hashed, so it is not taken. The run's
note said the same as in run r29::

   PASS  power        4 of 4 items passed, 294 s
           note: the power of fakeram7_2048x39, esch_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   OPEN  ir           1 of 2 items passed, 858 s
           fail drop/VDD: 2.07 % (at most 2), 14.5 mV at wire4229 (294.732, 168.75) [open: ...]

The measurement (``ir_a``) therefore used a configuration outside the
repository that includes ``signoff/esch.toml`` and adds
``power.macro_mw.esch_slice = 136.5``. Its power list still gives the slices
0.0 W, but the drop analysis feeds each of them 0.1365 W, and the top's power
reads 578.67 mW. The note lines are those above, with the drop's own::

   OPEN  ir           0 of 2 items passed, 856 s
           fail drop/VDD: 13.597 % (at most 2), 95.2 mV at u_slice0 (133.92, 54.357) [open: ...]
           fail drop/VSS: 16.185 % (at most 2), 113 mV at u_slice3 (462.24, 244.053) [open: ...]
           note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 360 points of power.sources

.. list-table:: Drop at the supply pins of each slice (``ir_a``)
   :header-rows: 1

   * - Instance
     - Place
     - VDD (mV)
     - VSS (mV)
   * - ``u_slice0``
     - south-west
     - 95.2 (13.60%)
     - 70.3 (10.04%)
   * - ``u_slice1``
     - north-west
     - 92.1 (13.15%)
     - 69.8 (9.97%)
   * - ``u_slice2``
     - south-east
     - 88.7 (12.67%)
     - 112.2 (16.02%)
   * - ``u_slice3``
     - north-east
     - 88.1 (12.59%)
     - 113.3 (16.19%)
   * - tracker memories
     - centre column
     - 3.5 and 4.4
     - 3.5 and 4.4

Cause
-----

The drop analysis joins all supply pin shapes of a slice to one node, and
ties each shape to it at the shape's middle. The slice's pins are 20 M6
straps a rail, 0.288 um wide and 263.5 um long, so each slice's whole current
leaves the top's grid at the middle of its straps (x = 133.92 um in the west
slices, 462.24 um in the east), 0.6 to 5.2 um from the nearest M7 strap of
the rail. The current files show the funnel. Of the 206.3 mA that cross V6
into slice 0's VDD pins, 91.4 mA go down the one M7 strap at x = 133.3 um,
and 32.5, 16.9 and 16.8 mA down its neighbours, while the 21 other straps
across the slice take 0.1 to 14.9 mA each. Slice 0's VSS sends
119.8 of 199.2 mA down the strap at x = 132.6 um.

.. list-table:: Largest segment current by layer (``ir_a``)
   :header-rows: 1

   * - Layer
     - VDD (mA)
     - VSS (mA)
     - Where
   * - M6 (slice pin)
     - 21.2
     - 25.0
     - the last 0.58 um (VDD) and 1.32 um (VSS) of a pin strap to its middle
   * - V6
     - 18.7
     - 24.3
     - M7 onto the pin strap, beside the middle
   * - M7
     - 15.3
     - 25.8
     - along the strap nearest the middle
   * - M8
     - 28.5
     - 49.7
     - the 10 to 15 um of M8 from the nearest M9 strap to the middle
   * - M9
     - 9.7
     - 11.0
     - beside a bump

Following the largest current from the middle of a pin strap back to a
bump, and adding current times resistance for each metal segment, gives the
drop by layer. The path sums agree with the pin drops above within 1.5%. Via
drops are left out, since the file gives no cut count per segment, and they
are small (4 x 7 cuts under each M7 crossing, 21 x 7 and 14 x 14 above).

.. list-table:: Drop by layer along the path of largest current (``ir_a``)
   :header-rows: 1

   * - Layer
     - VDD, slice 0 (mV)
     - VSS, slice 3 (mV)
   * - M6 (slice pin)
     - 14.3
     - 51.9
   * - M7
     - 2.4
     - 0
   * - M8
     - 77.2
     - 62.6
   * - M9
     - 0.9
     - 0.4
   * - in all
     - 94.9 (pin 95.2)
     - 114.9 (pin 113.3)

The mesh itself is thin for 579 mW. The plan sized it for the 128.6 mW of
macro power in the specification's estimates, and M8 and M9 are 1.6 um
straps at 25 um a rail, fed by one bump a rail every 50 um (72 bumps, 360
points). Over each slice 4 or 5 M8 straps and 24 or 25 M7 straps of a rail
cross its pins. The kit bounds the widths: M7 takes at most 0.544 um (its
width table), M8 and M9 at most 2.0 um (the rule deck's M8.W.5 and M9.W.5),
with 1.0 um of spacing beside wide metal.

No grid within these widths brings the drop under 2.0% while the current
leaves at the middle of the pin straps. Across a slice only M8 and the
slice's own M6 pins carry current in x, and the bump points lie on M9 straps
at fixed places. For the east slices' VSS the nearest column of bump points
(the M9 strap at x = 481.0 um) lies 18.8 um from the middle line. With M8 at
its densest (2.0 um straps every 6.0 um a rail, 1.20 ohm a square) beside
the pins (7.13 ohm a square), the current crosses 1.03 ohm a square over
18.8 um into 108 um of pin height. Even with a column as near on the other
side, that is 1.03 x 18.8 / (2 x 108) = 0.089 ohm, or 17.4 mV (2.5%) at 195
mA, before M7, M9, the vias and the spreading from the points are counted.
The west slices' VDD gives 14.3 mV (2.05%) the same way, from the M9 strap at
x = 118.5 um.

Trials on copies
----------------

Four trials changed copies of the final database for this analysis only,
with the same configuration, power and bumps. None of them is a layout for
sign-off.

* ``ir_t1``: the slice master's supply pins written as pieces 5.4 um long
  (the slice's M5 strap pitch), beside the whole straps, so that the analysis
  draws each slice's current along its straps, where the slice's M5 straps
  take it. The slice's own analysis already feeds its M6 straps over their
  whole length, so the two levels then meet at the same place.
* ``ir_t2``: ``ir_t1``, with the M8 and M9 straps widened to 2.0 um about
  their own centres, and the tracker channel's M5 strap of each net repeated
  3.6 um to either side over the whole height of the die, with its vias from
  M2.
* ``ir_t3``: ``ir_t1``, with the M8 and M9 straps at 2.0 um alone.
* ``ir_t5``: ``ir_t1``, with the M8 and M9 straps at 2.0 um and the channel
  block of the proposed ``flow/top/pdn.tcl`` run as written, which repeats
  the strap over the channel's rows alone (y = 129.6 to 296.2 um).

With the current drawn along the straps, every slice's pins are under 2.0%.
What is left over is the top's own rows. The tracker channel's rows (x =
293.6 to 302.6 um) reach one M5 strap of each net, at x = 298.7 um, since the
straps at 293.3 and 304.1 um lie just outside them, so a rail runs up to 5.1
um to its strap. The slices' current through the mesh adds 1.7 mV there
(``wire4229``, 14.5 mV in run r29 and 16.2 mV in ``ir_t1``). At the west edge
of the spine, the keep-outs at the block's M6 pins cut the M6 straps back to
x = 6.8 um, so the rows at x = 0 to 6.8 um reach M6 only through the M5 strap
at 6.8 um, and the current of slices 0 and 1 adds 4.4 mV there
(``input441``, VSS 10.5 mV in run r29 and 14.9 mV in ``ir_t1``). Wider M8 and
M9 take 1.3 mV off the west edge and 0.7 mV off the channel (``ir_t3``), which
is enough for VSS but not for VDD in the channel.

.. list-table:: Worst drop on each rail
   :header-rows: 1

   * - Run
     - Slices
     - VDD
     - VSS
     - Slice pins, VDD and VSS
   * - r29 (sign-off)
     - 0 W
     - 2.07%, 14.5 mV at ``wire4229``
     - 1.91%, 13.4 mV in the tracker channel
     - 0.02%
   * - ``ir_report``
     - 0 W (run r31's report not taken)
     - 2.07%, 14.5 mV at ``wire4229``
     - 1.91%
     - 0.02%
   * - ``ir_a``
     - 136.5 mW each
     - 13.60%, 95.2 mV at ``u_slice0``
     - 16.19%, 113.3 mV at ``u_slice3``
     - 12.59 to 13.60%, 9.97 to 16.19%
   * - ``ir_t1`` (trial)
     - 136.5 mW each, along the straps
     - 2.31%, 16.2 mV at ``wire4229``
     - 2.13%, 14.9 mV at ``input438`` (0.243, 136.08)
     - 1.56 to 1.73%, 1.25 to 1.87%
   * - ``ir_t2`` (trial)
     - 136.5 mW each, along the straps
     - 1.64%, 11.5 mV at ``input110`` (0.243, 136.35)
     - 1.94%, 13.6 mV at ``input441`` (0.243, 136.08)
     - 1.39 to 1.52%, 1.09 to 1.59%
   * - ``ir_t3`` (trial)
     - 136.5 mW each, along the straps
     - 2.21%, 15.5 mV at ``wire4229``
     - 1.98%, 13.8 mV in the tracker channel
     - 1.39 to 1.52%, 1.09 to 1.59%
   * - ``ir_t5`` (trial)
     - 136.5 mW each, along the straps
     - 1.64%, 11.5 mV at ``input110`` (0.243, 136.35)
     - 1.94%, 13.6 mV at ``input441`` (0.243, 136.08)
     - 1.39 to 1.52%, 1.09 to 1.59%

``ir_t2`` and ``ir_t5`` end in SIGNOFF FAIL only because nothing fails under
the pending row ``esch:ir`` any more.

Proposed change
---------------

Two changes together bring both rails under 2.0% with the slices' current
(``ir_t5``), the first in the slice's abstract and the second in the top's
grid.

#. The slice's abstract states each M6 supply strap as pieces 5.4 um long,
   one for each M5 strap of the slice below it. The metal is the same, but
   the top's analysis then draws the slice's current where the slice's own
   grid takes it, which is also where the slice's analysis feeds it. The top
   must then be built on that abstract. This change is not made here.
   Without it the top's figure stays far over 2.0% whatever the grid, as the
   bound above shows.
#. ``flow/top/pdn.tcl`` widens M8 and M9 to 2.0 um on the same centres, so
   the bump file is unchanged, and repeats the tracker channel's M5 strap of
   each net 3.6 um to either side over the channel's rows, with its vias from
   M2. The channel's VDD at ``wire4229`` falls from 16.2 to 7.7 mV, and its
   VSS from 14.7 to 7.4 mV. The four new straps take about 22 of the 188 M5
   tracks over the channel's rows and put a stack of vias on every rail
   there, which the router must go around.

The worst drop then lies at the west edge of the spine on both rails (VSS
13.6 mV, 0.4 mV under the share), in the rows that the M6 keep-outs at the
block's pins leave on M5 alone. Shallower keep-outs there, or an M5 strap
that reaches M6 outside the pin bands, would add margin. They were not tried.

What was not run
----------------

The top flow was not run with the change, so its effect on routing in the
tracker channel, DRC, LVS and timing are unknown. The proposed grid was not
analysed on the slice master as it is (pins tapped at their middles), because
other runs held most of the machine's memory once the trials with pieces had
ended. The trials edited copies of the final database and its slice master
with ``odb`` calls and analysed the drop alone. The drop was not analysed on a
top routed on run r31's slice, nor with the power of a slice of this
revision's RTL, which is not routed. The slices' power is a fixed 136.5 mW
each from run r31's workload, not their own activity in the top's workload.
Each run took 846 s to 2,271 s and at most 2.1 GB.
