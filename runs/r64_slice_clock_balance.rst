Slice clock balance at both corners (r64)
=========================================

Run r54 traced each slice's own spread of clock arrivals to two tails: the
registers behind the search's clock gates arrive early, and the memory banks
arrive late. On release 1.0's slice, read after the tree on placement wires,
the registers spread over 60.2 ps at SS and 56.4 ps at FF, and 235 registers
behind the six clock gates of the search arrived 25 to 40 ps ahead of the
median at FF (13 to 36 ps at SS). The memories, each hung one level above its
nearest leaf buffer so as to arrive ahead of the registers, arrived at 344 to 366 ps at
SS against a median of 339 ps, because the banks stand 40 to 57 um from any
leaf buffer along the north edge.

Trial
-----

A stage between the tree and its repair (``flow/slice/balance.tcl`` on
branch ``s15-cts``, commit ce65773) measures every branch at both corners on
placement wires, a branch being a leaf buffer or clock gate with its
registers. A branch that is early against the sink-weighted median gets a
chain of hold cells in front of it, the chain whose worse error of the two
corners is smallest, in two rounds, the second using the FF to SS ratio
measured on the first (0.49). Each memory is then hung from whichever of
seven tree nets (the one that the tree stage chose and the three nearest at
each of the two levels above the leaves) brings it nearest 10 ps (SS) and
6 ps (FF) ahead of the median. The stage placed 49 delay cells; 14 memories
moved to another net.

Two other ways of hanging the memories were tried first on the same
database and dropped: moving each memory up its own leaf's ancestry made it
later at every level above the chosen one, and a tree of their own built by
``clock_tree_synthesis -clk_nets`` on a trunk net stopped with a crash in
the dummy load step (signal 11 in ``TritonCTS::placeDummyCell``) and, with
``-dont_use_dummy_load``, clocked the memories at 605 to 748 ps at SS.

The trial continued from release 1.0's slice database after the tree
through repair, hold repair and global routing at 4 threads, from the
stamps of run r50's build. The spread was read at SS and FF on the globally
routed database with placement parasitics, the same way for both databases:

.. list-table::
   :header-rows: 1

   * - Figure (global route stage)
     - Release 1.0's slice (run r50)
     - Balanced (r64)
   * - Registers, SS (ps)
     - 299.6 to 360.7 (61.1)
     - 313.9 to 367.8 (53.9)
   * - Registers and memories, SS (ps)
     - 65.8
     - 56.4
   * - Registers, FF (ps)
     - 154.6 to 210.7 (56.2)
     - 173.9 to 207.4 (33.5)
   * - Registers and memories, FF (ps)
     - 76.2
     - 59.2
   * - Memories, FF (ps)
     - 166.9 to 230.8
     - 177.9 to 233.1
   * - Hold buffers (tree stage and global route)
     - 945 and 1,594
     - 807 and 1,555
   * - Setup after the tree's repair, SS (ps)
     - -32.9, TNS -8,068
     - -37.4, TNS -12,749
   * - Setup at global route, SS (ps)
     - -81.4, TNS -61,643
     - -92.6, TNS -91,984

In this first run the early tail is gone, but the memories still arrive up to 26 ps after the
latest register at FF, and setup lost 11 ps of WNS and 30 ns of TNS: the
delayed branches launched into the memory inputs and the slice's outputs
later, and their output budgets count from the registers' mean arrival.

Second variant
--------------

Since the chains on early leaves of the free tree delayed registers that
launch into the memories and the outputs, a second run chained only the six
clock gates of the search, one chain each in front of the gate's clock pin
(commit d511df1 on the same branch, 6 delay cells), with the memories hung
as before. At global route the registers spread over 312.5 to 363.9 ps at
SS (51.4 ps) and 176.5 to 207.4 ps at FF (30.9 ps), with the memories 56.4
and 56.6 ps with them. Setup at global route read -156.8 ps (TNS -79,908
ps), on the write address of bank 13 through a hold buffer that drives a
long wire (83.9 ps of its delay), and the hold repair there inserted 37
buffers and left -17.2 ps at FF, where the first run inserted 1,555 and
left +19.6 ps. The clock change alone does not explain a path of that kind,
so the repair stages' outcome on this database varies more than the clock
balance moves it, and both runs would need routing and the ECO stage to be
judged.

Status
------

The stage is not in the main flow. The setup loss must first be shown to
close in the ECO stage (release 1.0's slice closed from -91.6 ps after
routing to +10.1 ps with 0.85% SLVT cells, against a budget of 10%), and the
memory tail needs the banks' clock nets routed short, which run r54 found
detoured at routing. Detailed routing, extraction and the check across both
levels were not run on this trial.
