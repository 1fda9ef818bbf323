Derated timing views of the block for hand-off (r68)
====================================================

The block's Liberty views were still written by ``write_timing_model`` alone
after the slice's views gained setup and hold timed again with the derates
over the input slew (run r58). The block's own 5% derates and the slice's
were therefore missing from every setup and hold value at the block's
inputs, and each value assumed a sharp edge at the pin, so a chip that
integrates the block would read its boundary paths optimistically.

The block's sessions now time each input's worst setup and hold again, with
the derates at five input slews and once without them at no slew, as the
slice's do, and the view carries tables over the input slew. The block's SDC
gives its input delays from a register's clock pin, which OpenSTA cannot
replace in the session, so each path is taken from its own launch time at
the port (``set_input_delay`` is left alone there), and only paths launched
and captured by the same clock count. The arcs that are timed only through
exceptions (the resets) keep the model writer's value. The slice's table
comes out byte for byte as before.

Run
---

``make handoff HANDOFF_REV=a`` at 4 threads, with the slice and top
databases of run r58's trial top (the databases that run r65 judges, release
1.0's slice), with the scripts of commits cbea3f4 and 3dd8c9d. All 22 views
and the manifest were written and every load check passed (layout, slice,
top and model at the three corners). The block's views at no slew against
the model writer's values:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup arcs
     - Setup, derated over model (ps)
     - Hold arcs
     - Hold, derated over model (ps)
   * - slow
     - 2,142
     - +18.7 to +67.1
     - 2,206
     - +19.8 to +68.2
   * - typical
     - 2,142
     - +14.1 to +45.7
     - 2,206
     - +14.9 to +46.4
   * - fast
     - 2,142
     - +11.5 to +34.0
     - 2,206
     - +12.1 to +34.5

Every arc timed without derates at no slew equals the model writer's value
within 0.05 ps, which the view script checks before it writes the view. Ten
reset arcs at the three corners were kept as written. The slice's views
read +8.9 to +27.9 ps for setup and +9.2 to +21.9 ps for hold over its
model at the three corners, unchanged.

The model check's line for the worst hold path through the block's model
reads -100.2 ps at typical and -101.2 ps at fast (from ``cfg_out_ready``
and ``pause3_data[16]``), against -51.0 and -60.1 ps on release 1.0's views
(run r61). These lines report a path with no input delay, and the check
passes on them, as it did before.

Not run
-------

Rev B's hand-off was not run with the new views. Nothing in the flow reads
the block's views, so no sign-off step changes.
