Slice clock tree from the data flow, and the global-route stage's time (r24)
===========================================================================

Run r24 took copies of run r20's placed slice (RTL of commit 146f2c3) through
the clock tree, repair, hold repair and the start of global routing twice, at
4 threads, each time with a clock tree stage that builds part of the tree by
hand from the data flow. Neither tree is kept: both are worse than run r20's
at every stage that was reached, and ``flow/slice/cts.tcl`` stays as it was.

After run r20's tree, the registers behind the six clock gates were clocked
up to 120 ps ahead of the rest (the tree builder clocks the gates from the
root, like macros), and the decision registers, which close the one-cycle
stay-or-advance loop, spread over 49 ps. The clock arrivals at the slow
corner on placement estimates, read on the saved databases::

   run r20    gated registers (u_search)  289.5 to 350.2 ps
              u_decision                  315.9 to 364.8 ps, mean 324.4
              u_restamp                   mean 352.3 ps, u_writeback mean 345.2 ps
              memories                    294.6 to 361.5 ps
   trial 1    gated registers (u_search)  338.2 to 384.9 ps
              u_decision                  313.9 to 350.4 ps, mean 331.3

Trial 1 took the 320 decision registers off the tree builder's sinks and
gave them a branch of their own: 16 leaf buffers of at most 25 registers each
below one trunk buffer, the trunk joined to the tree at the level whose mean
arrival lay nearest the registers' mean. Each clock gate was moved from the
root onto the register tree at the level that brought its registers nearest
the mean. Trial 2 added a buffer beside each gate, placed each memory's
clock buffer just outside its pin edge, and chose each memory's level from
the worst slacks into and out of it (every memory chose the level that run
r20 uses).

.. list-table::
   :header-rows: 1

   * - Point (SS, func, flow SDC)
     - Run r20
     - Trial 1
     - Trial 2
   * - after the tree, before repair: WNS (ps), endpoints
     - -136.0, 4,271
     - -109.9, 3,502
     - -118.7, 3,377
   * - after repair: WNS (ps), TNS (ps)
     - -27.1, -4,927
     - -44.6, -6,233
     - -49.2, -10,057
   * - after hold repair: WNS (ps), hold at FF (ps), hold buffers
     - -27.1, +8.9, 951
     - -44.6, +8.7, 1,185
     - not read
   * - global route, before its repair: WNS (ps), endpoints
     - -93.7, 4,562
     - not run
     - -125.0, 3,746

Run r20 reached -57.5 ps of setup and +14.1 ps of hold at FF after the
global-route repair. Trial 2 was stopped in that repair, so that the sign-off
run of record r25 had the cores.

The hand-built branches leave fewer failing endpoints but a worse worst
path, for two reasons that the paths show. A branch hung on an upper level
loads that level's net: in trial 1 the six gates on ``clknet_1_1_0`` gave
its buffer 10 loads and 40.6 fF, which delayed the memories below it, and the
worst path ran from state bank 15 into ``u_prefetch.u_refill.elapsed[10]``.
In trial 2 four gate buffers on the root net gave ``clkbuf_0_core_clk_regs``
7 loads, and the tree builder's own branches stay unequal (a level-4 buffer
with 14 loads and 51.5 fF against others with 8 to 11), so the worst path
launched at 373 ps from ``u_config.aux_ecid[4]`` and was captured at 271 ps
plus 20 ps of common path by ``u_decision.self_ok``. Matching the decision
branch to the mean of all registers is not enough while the other branches
spread over 75 ps. What is left for the tree is to balance the tree
builder's own branches first and to hang the hand-built branches through
buffers below level 1.

One part of trial 2 answers a fault of run r20 on its own: run r20's
``clkbuf_memory_19`` stands at the corner of bank 7, and the bank's clock
pins see 132.7 ps of slew on the extracted slice, in the worst path of the
routed slice (record r25). Placing the buffer at the pin edge was not tried
apart from the other changes.

Global-route stage
------------------

Run r20's global-route stage took 3,990 s. The same stage on a copy of run
r20's ``hold.odb``, with every command timed (other runs shared the machine,
so the times are longer than run r20's)::

   TIMER pin_access : 419.406 s
   TIMER global_route -congestion_iterations 100 ...: 266.453 s
   TIMER repair_design : 56.482 s
   TIMER detailed_placement : 3.716 s
   TIMER global_route -end_incremental: 297.126 s
   repair_timing -setup: stopped after 3,140 s at pass 2,120 of about 2,600

The setup repair is most of the stage. Run r20's log shows it gained 31 ps
of WNS in its first 160 passes (-93.7 to -62.7 ps) and 5 ps in the other
2,400, where it cut TNS from -98 ns to -49 ns. Each incremental route after a
legalization took 297 s, because ``detailed_placement`` legalized every cell
and changed the wire length by 1%. The stage now locks the cells that a
repair left alone while the new and resized ones are legalized (commit
2f1ed39). On the same copy, the legalization then moved 29 cells and the
incremental route took 1.3 s instead of 297 s, twice in the stage, which
saves about 10 minutes of its 66 without changing a repair. The setup repair
is left as it is, since its TNS gain is what the ECO stage cannot make with
buffers (record r23).

Not run: the global-route repair and detailed routing of either trial, and a
whole global-route stage with the locked legalization.
