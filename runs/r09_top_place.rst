Top placement with fixed pass-through registers (r09)
=====================================================

Run r09 placed the top of commit af60461 with the slice views of run r07, at
4 threads, with ``make top-place TOP_THREADS=4``.

The failure of run r08 came from global placement itself. In its last
iterations the wire length grew from 5.8e5 to 1.12e6 while the overflow kept
falling, so the placer reported convergence on a blown-up placement. The
timing-driven buffers that it had kept (76% of the area) then became long
chains, which gave the 11-buffer path from ``pause2_valid``. The same inputs
at 4 threads blew up later and were reverted by the placer's own guard, so
the thread count decided the outcome, and run r06 had landed on the good
side of the same instability. Every variant with the pass-through fences
showed the jump once the last fence converged.

The fix has three parts:

* The 1,282 pass-through registers are placed by script at the height of
  their own bit's pins, at one third and two thirds of the width, and fixed,
  instead of being fenced.
* The configuration port registers are fixed in a 20 um strip at the west
  end of the spine, and the answer word leaves a register of its own
  (commit 3df7338), which removed a 106 ps miss.
* Global placement runs without timing-driven buffering and stops at an
  overflow of 0.3, and the repair after it sees legal positions.

The north slices also stood 0.048 um past the die, since ``place_macro``
moves a slice onto a 0.192 um grid. They now start on 8.64 um, which makes
the spine 78.57 um high and the block 596.16 x 301.59 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement, functional SDC
     - -37.6
     - -186.5
     - 55.1

The worst path runs from ``u_config.target`` into a slice's configuration
request. Slew reports show 0.3 to 0.35 ns on some scan and tracker nets,
against a limit of 0.32 ns, which the repair after the clock tree takes up.

Picture: ``r09_top_place.png`` (fixed registers in red).
