Top placement with the fixed slice (r21)
========================================

Run r21 placed the top with the views that ``flow/slice/abstract.tcl`` wrote
from the placed database of run r20, one corner a session, with the flow of
commit a9e2833: ``make <build>/place.odb TOP_THREADS=3`` in a build of its
own, with ``TOP_SLICE_LEF``, ``TOP_SLICE_LIB`` and ``TOP_SLICE_FAST_LIB``
pointing at those views.

The first attempt stopped in legalization (DPL-0036) on one cell of the
pause tracker, which global placement had left beyond the default reach of
27 um. Run r19 had moved cells up to 43 um there, so the top's placement now
legalizes with a reach of 81 um, and the second attempt passed.

Lines from the reports::

   worst slack max -4.91
   tns max -19.49
   worst slack min 49.55
   cells 8076
   registers 2189

Setup is within the 5% target (-55 ps) at the slow corner with ideal
clocks, and six pins of the pause tracker are up to 26 ps over the slew
limit before the clock tree stage repairs them.

Not run: clock tree, routing. The views come from a placed slice, so the
slice's internal clock tree and wires are estimates.

Picture: ``r21_top_place.png``.
