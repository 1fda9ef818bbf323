Nubra-ESCH integration notes
============================

Nubra-ESCH (``esch``) is a hard block of about 524 x 262 um in ASAP7 that
schedules the egress of four cascade links. It contains four hardened slices
and its own top-level logic, and it runs on ``core_clk`` with a separate
``ts_clk`` for time. Rev A is signed off at 900 MHz. Rev B is a timing ECO of
Rev A at 937.5 MHz with the same function, outline, pins, macro placement and
clock tree, so the two revisions differ only in their timing views.

The formats of every port and the behaviour at them are stated in the
interface specification. These notes give what the chip around the block must
provide.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Pin layers
     - Outside the block
   * - packet buffer, link N
     - ``pbN_enq_*``, ``pbN_deq_*``
     - south, at the centre
     - M5, M7
     - 40% of the period
   * - pause, link N
     - ``pauseN_*``
     - north, at the centre
     - M5, M7
     - 55%
   * - configuration
     - ``cfg_in_*``, ``cfg_out_*``
     - west, middle of the edge
     - M4, M6
     - 50%
   * - pass-through in
     - ``meta_in_valid``, ``meta_in_data``
     - west, middle of the edge
     - M4, M6
     - 45%
   * - pass-through out
     - ``meta_out_valid``, ``meta_out_data``
     - east, middle of the edge
     - M4, M6
     - 45%
   * - clocks and resets
     - ``core_clk``, ``ts_clk``, ``core_rst_n``, ``ts_rst_n``
     - north, at the centre
     - M5, M7
     -
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - north, at the centre
     - M5, M7
     - 50% in scan shift

The last column is the share of the ``core_clk`` period that the logic outside
the block may use on the path to or from the pin. The block is timed with a
``BUFx2_ASAP7_75t_R`` driving each input and a load of 5 fF on each output.
The LEF of the block gives the exact pin positions.

Queue manager
-------------

The queue manager of each link must:

- answer every accepted dequeue command, in the order of the commands,
- offer each answer no later than 5 cycles after the transfer of its command,
  counting only cycles in which ``pbN_enq_ready`` is high,
- send an enqueue when a queue goes from empty to not empty, with its head
  length and its packet count (7 meaning 7 or more), and never for a queue
  whose last answer reported a count above 0,
- hold ``pbN_enq_valid`` and its data while ``pbN_enq_ready`` is low, which
  can happen at any time,
- accept that ``pbN_deq_valid`` falls without a transfer when a pause
  withdraws a command, and send no answer for it,
- after a core reset, drop the answers it still owes and send an enqueue for
  every queue that is not empty once ``pbN_enq_ready`` has risen.

A later answer is handled correctly but lowers the command rate, because a
busy E-CID can have at most 7 commands without an answer. An enqueue and an
answer can share one transfer, which one-frame traffic needs to reach the
minimum-frame rate.

Pause MACs
----------

Each cascade MAC sends pause messages for the E-CIDs of its own link. A pause
port is ready in one cycle of every 8, and it stays low for up to 16 cycles
when a configuration read of the pause table takes its slot. The MAC must hold
the message until it is accepted, and its own reaction time to a pause frame
includes that wait.

From acceptance, commands for the paused E-CID stop within 10 cycles. A
message with time 0 resumes the E-CID within 10 cycles, and an expired pause
is released within 8,300 cycles of its expiry. A core reset clears every
pause, so a MAC that still needs a pause after a core reset must send it again
once ``pauseN_ready`` has risen.

Clocks and resets
-----------------

``core_clk`` is 900 MHz in Rev A and 937.5 MHz in Rev B. ``ts_clk`` is
156.25 MHz from the time-sync reference of the chip and needs no phase
relation to ``core_clk``. Both clocks are 100 MHz in scan shift.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
   * - ``ts_rst_n``
     - 4 ``ts_clk`` cycles and 8 ``core_clk`` cycles

Both resets may be asserted at any time and released at any time. The block
synchronizes the release, and applies the reset on clock edges, so both
clocks must run while a reset is held.

At power-up both resets are asserted together with the clocks running, and
they can be released in either order. A core reset alone stops every port for
the initialization sweep, up to 2,200 cycles after the release, and drops the
outstanding commands and the pauses. A time reset alone only stops ``now``, so
shaping and pause expiry wait, and no port is affected.

The parameter tables are not cleared by any reset. After power-up the
configuration must write the parameters of every E-CID before the queue
manager sends its first enqueue for it.

Hand-off views
--------------

The Makefile builds the views of the block from the routed database of each
revision. The README lists the targets.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with the four slices. The memory macros are abstract
       views of the kit with no layout, so their cells are empty.
   * - LEF
     - the abstract of the block, with pins, obstructions and supply pins
   * - Liberty
     - the timing model of the block at the slow, fast and typical corners
   * - netlist
     - the Verilog netlist of the block and of the slice
   * - SPEF
     - the extracted parasitics of the top and of the slice for each corner
   * - SDC
     - the constraints of the functional and the scan shift modes

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. Its grid ends in meshes
on M8 and M9, which carry no signals and are fed from bumps above the block.
The bump positions used for the IR analysis are given as power sources in the
sign-off configuration of the top, and the chip must feed the mesh at those
positions. The static drop inside the block is at most 3% of the
supply, 2.0% in the top and 1.0% in each slice. The drop in the package and
bumps is outside that figure. The estimated power of the memory macros is
128.6 mW for the block.

Scan
----

The block has 39 scan chains. Chains 0 to 37 are clocked by ``core_clk`` and
chain 38 by ``ts_clk``. Each chain holds at most 600 flops, and every flop
inverts the data, so a chain inverts it as many times as it has flops. The
length of every chain is recorded with the run that stitched it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - functional
     - 0
     - 0
   * - scan shift
     - 1
     - 1

``scan_en`` selects shift and enables every clock gate. ``test_mode`` takes
every reset from its pin, past the reset synchronizers. Both are static in
functional mode.

With both low, the scan inputs reach no register. The functional constraints
therefore leave the setup of the paths from ``scan_in`` into the slices
unchecked, and the scan shift constraints time them. The scan outputs keep
their budget in both modes.
