Slice port register skew for Rev B (r71)
========================================

Rev B's slice failed its clock check in run r70: the routed tree of run r69
puts the registers of one leaf (``now[4]`` and its neighbours) 55.1 ps after
the mean of the 276 port registers at SS, and Rev B, which keeps the tree,
allows 53.3 ps. Run r71 reruns the slice's ECO stage of run r69 (commit
164330a, 4 threads for the ECO stage) with the port register branch swaps
ahead of the setup swaps, then the final stage and the views, and reads the
result with ``signoff run signoff/esch_slice.toml --only clocks``.

The first trial took the scan enable into the traversal from the ports and
counted 4,864 of the slice's registers as port registers. With the scan
enable and the reset bypass left out it counts 737 (sign-off counts 276, on
the ports that its SDC constrains), and three leaf buffers go to SLVT::

   round 1: 737 port registers, mean 328.5 ps, from 303.1 to 388.3 ps
     clkbuf_leaf_92_core_clk_regs +56.6 to +48.7 ps: ... BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
     clkbuf_leaf_86_core_clk_regs +58.3 to +50.4 ps: ... BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
     clkbuf_leaf_87_core_clk_regs +59.7 to +52.0 ps: ... BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   after: mean 328.4 ps, from 303.1 to 380.6 ps, 3 swaps

The flow's arrivals lie about 25 ps after sign-off's. The leaves have no
single-fanout buffer in front of them, so the 40 ps aim was not reached in
the flow's terms, but sign-off reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r69's slice
     - Run r71
   * - Port register skew from the mean, SS
     - 55.1 ps
     - 48.2 ps
   * - The same at TT and FF
     - not read
     - 46.3 ps and 46.5 ps
   * - Setup at SS after the ECO stage (flow)
     - +9.5 ps
     - +9.5 ps
   * - Hold at FF after the ECO stage (flow)
     - +9.2 ps
     - +9.2 ps
   * - Instances swapped by the ECO stage
     - 433 (0.64%)
     - 436 (0.65%)

48.2 ps is within Rev B's 53.3 ps. The full sign-off of this slice, and of
the top and Rev B built on it, is ``make signoff`` on commit 164330a, which
had not finished when this record was written.
