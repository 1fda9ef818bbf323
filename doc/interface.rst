Nubra-ESCH interface
====================

Nubra-ESCH (``esch``) schedules the egress of four cascade links of an 802.1BR
controlling bridge. Each link has its own slice (``esch_slice``), which takes
queue events from the packet buffer's queue manager and issues one dequeue
command per ``core_clk`` cycle at most. The top holds the configuration
engine, the pause tracker, the shaper time base and a 640-bit pass-through
bus. This document states what is seen at the block's ports. It is the
reference for the testbench and the reference model.

All transfers use valid/ready handshakes. A transfer takes place at a rising
edge of ``core_clk`` at which both valid and ready are high. Once valid is
high, the sender holds valid and data until the transfer. A core reset ends
the hold, and `Command withdrawal`_ gives the one other exception. Reserved
fields are sent as zero and ignored on receipt.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Value
   * - ``core_clk``
     - clock
     - 1.111 ns (900 MHz), every port is timed to it
   * - ``ts_clk``
     - clock
     - 6.4 ns (156.25 MHz), asynchronous to ``core_clk``, counts time
   * - ``core_rst_n``
     - reset, active low
     - resets the ``core_clk`` domain
   * - ``ts_rst_n``
     - reset, active low
     - resets the ``ts_clk`` domain
   * - ``scan_en``, ``test_mode``
     - static in functional mode
     - both 0 in functional mode, both 1 in scan shift

Both resets may be asserted at any time, without regard to either clock.
Release is synchronized inside the block.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length low
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - four synchronizer stages in each level, then one edge to apply the
       synchronous reset, with margin
   * - ``ts_rst_n``
     - 4 ``ts_clk`` cycles and 8 ``core_clk`` cycles
     - the ``ts_clk`` counter's own synchronizer, and the hold of ``now``
       in the ``core_clk`` domain

A reset shorter than its minimum length has no defined effect.

Reset of the core domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the core domain is held in reset, ``pbN_enq_ready``, ``pauseN_ready``,
``cfg_in_ready``, ``pbN_deq_valid``, ``cfg_out_valid`` and
``meta_out_valid`` are low. They can still be high at the fourth
``core_clk`` edge after ``core_rst_n`` falls and are low after it. A transfer
at that edge counts as one made before the reset.

After the release, every slice and the top run an initialization sweep. The
slice clears its leaf bitmap and writes every E-CID's state word to zero
(tokens, deficit, head length, packet count), with the last refill time set
to ``now``. The pause tracker clears every entry. The sweep takes at most
2,200 cycles after the release. Each port's ready stays low until the sweep
behind it has ended, and ready rising is the only sign of the end. The first
transfer offered in the cycle in which ready rises is accepted and handled
like any other. Parameter tables are not cleared by a reset, and they hold
unknown values after power-up. Until an E-CID's parameters are written, its
refills use those values, so its tokens are undefined until a core reset that
follows the write sets them to zero. A core reset
sets ``now`` to 0 and clears every pause, and ``now`` starts to advance
within 24 ``core_clk`` cycles after ``core_rst_n`` rises.

A core reset drops every command outstanding. After it, the queue manager
must drop the answers it still owes and send an enqueue for every queue that
is not empty, once ``pbN_enq_ready`` has risen. The queue manager drops a
message that it offers on ``pbN_enq`` and that carries an answer, and may
drop any other.

Reset of the time domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``ts_rst_n`` reset alone clears the ``ts_clk`` counter. The time ``now`` in
the core domain holds its value while the reset is asserted and for up to 16
``core_clk`` cycles after the release is seen, and then advances again from
the value it held. ``now`` never moves backwards and never advances by more
than one tick in a cycle. Shaper refill and pause expiry therefore pause with
the time and resume without a jump. No port's ready changes.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Use
   * - ``pbN_enq_valid``, ``pbN_enq_ready``
     - in, out
     - 1
     - south
     - queue events from the queue manager of link N (N = 0 to 3)
   * - ``pbN_enq_data``
     - in
     - 64
     - south
     - enqueue and answer message
   * - ``pbN_deq_valid``, ``pbN_deq_ready``
     - out, in
     - 1
     - south
     - dequeue commands to the queue manager of link N
   * - ``pbN_deq_data``
     - out
     - 32
     - south
     - dequeue command
   * - ``pauseN_valid``, ``pauseN_ready``
     - in, out
     - 1
     - north
     - pause messages from the cascade MAC of link N
   * - ``pauseN_data``
     - in
     - 32
     - north
     - pause message
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_last``
     - in, out, in
     - 1
     - west
     - configuration packet stream in
   * - ``cfg_in_data``
     - in
     - 64
     - west
     - configuration packet word
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_last``
     - out, in, out
     - 1
     - west
     - answer stream out
   * - ``cfg_out_data``
     - out
     - 64
     - west
     - answer word
   * - ``meta_in_valid``, ``meta_in_data``
     - in
     - 1, 640
     - west
     - pass-through bus in
   * - ``meta_out_valid``, ``meta_out_data``
     - out
     - 1, 640
     - east
     - pass-through bus out
   * - ``scan_in``, ``scan_out``
     - in, out
     - 39
     - north
     - scan chains (see `Test`_)

Packet buffer interface
-----------------------

Each link's queue manager keeps one queue per E-CID. The slice knows each
queue's head length and a packet count that saturates at 7.

Enqueue and answer message
~~~~~~~~~~~~~~~~~~~~~~~~~~

One transfer on ``pbN_enq`` can carry an enqueue, an answer, or both.

.. list-table:: ``pbN_enq_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``enq``
     - the message carries an enqueue
   * - 62
     - ``ans``
     - the message carries an answer
   * - 61:51
     - ``enq_ecid``
     - E-CID of the enqueue
   * - 50:37
     - ``enq_head``
     - head length in bytes, 1 to 16,383
   * - 36:34
     - ``enq_count``
     - packets in the queue, 1 to 7, 7 meaning 7 or more
   * - 33:20
     - ``ans_length``
     - true length of the packet dequeued, 0 to 16,383
   * - 19:6
     - ``ans_head``
     - new head length, 1 to 16,383, ignored when ``ans_count`` is 0
   * - 5:3
     - ``ans_count``
     - packets left in the queue, 0 to 7, 0 meaning empty
   * - 2:0
     - reserved
     -

An enqueue is sent when a queue goes from empty to not empty, and after a
core reset for every queue that is not empty. It is never sent for a queue
whose last answer reported a count above 0. The fields of a part whose flag
is 0 are ignored. A message with neither flag set is accepted and ignored.

An answer is sent for every accepted dequeue command, in the order of the
commands, and carries no E-CID. Its ``ans_count`` gives the packets left once
the command's packet has left the queue, counting those that commands already
sent will take. A packet that arrives later is counted by a later answer, or
is sent as an enqueue if the queue was empty. When one transfer carries an
answer and an enqueue for the same E-CID, the answer is applied first.

Dequeue command
~~~~~~~~~~~~~~~

.. list-table:: ``pbN_deq_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:25
     - reserved
     -
   * - 24:14
     - ``ecid``
     - E-CID to dequeue from
   * - 13:0
     - ``length``
     - the charge: the last head length known for the E-CID

Answer latency
~~~~~~~~~~~~~~

The queue manager offers the answer to a command no later than 5 cycles
after the command's transfer, counting only cycles in which
``pbN_enq_ready`` is high. A later answer is handled correctly but can
lower the command rate. The slice never has more than 8 commands without an
answer.

Scheduling
~~~~~~~~~~

Each E-CID has these values, which the configuration can read (see
`Slice tables`_).

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Rule
   * - tokens
     - 18, signed
     - saturates at -131,072 and 131,071
   * - deficit
     - 18, signed
     - saturates at -131,072 and 131,071
   * - head length
     - 14
     - from the enqueue or the last answer
   * - packet count
     - 3
     - from the enqueue or the last answer
   * - last refill time
     - 11
     - low bits of ``now`` at the last refill

An E-CID is active from its enqueue until an answer reports a count of 0.
An enqueue sets the head length and packet count and sets the deficit to 0.

The E-CID's turn begins when the scheduler selects it. At that point its
quantum is added to its deficit. While the turn lasts, one command is issued
per cycle. Each command's charge is the head length last known for the
E-CID, and is subtracted from both the deficit and the tokens. The turn ends
at the first cycle in which any of these does not hold:

- the E-CID is active and not paused,
- the deficit is not below the charge,
- the tokens are not below the charge,
- the packet count exceeds the number of the E-CID's commands without an
  answer.

Each answer adds the charge of its command minus the true length to the
deficit and to the tokens, and sets the head length and the packet count.
The sum over all answers is therefore exact once every answer has arrived.
While ``pbN_deq_ready`` is high, the packet count of an answer counts for
the E-CID's commands transferred from the second ``core_clk`` edge after the
answer's acceptance, its head length from the third edge, and its correction
of the deficit and the tokens from the fourth edge.

Tokens are refilled from the time base. Between the times ``t1`` and ``t2``
(in ticks of ``ts_clk``) an E-CID with rate field ``r`` earns
``floor(r * t2 / 128) - floor(r * t1 / 128)`` bytes, so rounding never
accumulates. A refill after a parameter write may apply the old or the new
rate to the whole interval since the E-CID's last refill. A refill leaves the
tokens at most at the burst, and answers that arrive after it can lift them
above the burst until the next refill. Refill may be applied at any time,
and a decision may use a value of ``now`` up to 8 cycles old. Refill relies
on every E-CID being refilled at least once in every 1,024 ticks, which the
slice does in the background.

Order of service. Which active E-CID gets the next turn is free, with two
bounds. Between two turns of an E-CID that stays active, not paused and
with tokens enough for its head length and a deficit that covers it once a
quantum is added, no other E-CID gets more than two turns. An E-CID that is
the only one active, not paused and with tokens enough gets every cycle while
``pbN_deq_ready`` is high and its answers meet the latency above, except in
two cases:

- its commands without an answer equal its packet count, which reports at
  most 7, while a command waits up to 7 cycles for its answer at the
  longest latency,
- its turn ends and its deficit, after the corrections of stale charges, is
  still below its head length with two quanta added.

When the E-CID's turn follows its own turn and one quantum leaves the
deficit below the charge, two quanta are added in that cycle, as for two
turns in a row.

For an E-CID that is the only one active, a command that the slice removes
before offering it, because an answer has changed the head length, is never
transferred and does not count among its commands without an answer.

An E-CID that is the only one active and not paused, and that waits only for
its tokens, gets its next command at the latest at the 13th ``core_clk``
edge after the ``ts_clk`` edge at which its tokens come to cover its head
length, while ``pbN_deq_ready`` is high.

Command withdrawal
~~~~~~~~~~~~~~~~~~

A command that is offered and not yet accepted is withdrawn when a pause for
its E-CID takes effect. ``pbN_deq_valid`` then falls without a transfer. This
is the only case outside a core reset in which it does. The withdrawn command
has no answer, and its charge is returned to the deficit and the tokens.

Pause interface
---------------

.. list-table:: ``pauseN_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:27
     - reserved
     -
   * - 26:16
     - ``ecid``
     - E-CID of link N
   * - 15:0
     - ``quanta``
     - pause time in 802.3 pause quanta, 0 resumes at once

A pause port accepts a message at most once in every 8 cycles. A read of
the top's pause table takes the place of a message, so during such reads a
port can wait up to 16 cycles. A message
with a non-zero time pauses the E-CID until the expiry
``now + ceil(quanta / 5)`` (one quantum at 400 Gb/s is 1.28 ns, one tick is
6.4 ns). A later message for the same link and E-CID replaces the expiry,
whether it is earlier or later, and a message with time 0 ends the pause.

No dequeue command for a paused E-CID is accepted on ``pbN_deq`` at an edge
more than 10 cycles after the edge that accepted the pause message. The
E-CID is released no earlier than its expiry and no later than 8,300 cycles
after it. A message with time 0 releases it within 10 cycles. Each link
pauses its own slice's E-CIDs only, and the four links' pauses are
independent, also for the same E-CID index.

Configuration interface
-----------------------

A configuration packet is one or two 64-bit words on ``cfg_in``, the last
marked by ``cfg_in_last``. The engine handles one packet at a time and sends
one answer packet for each, in order, on ``cfg_out``.

.. list-table:: Request header (first word)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``opcode``
     - 0x01 write, 0x02 read
   * - 55:48
     - ``tag``
     - returned in the answer
   * - 47:44
     - ``target``
     - 0 to 3 slice N, 4 top
   * - 43:40
     - ``table``
     - see `Slice tables`_ and `Top tables`_
   * - 39:32
     - reserved
     -
   * - 31:0
     - ``index``
     - entry in the table

A write has a second word with the data in bits 31:0. A read has only the
header. Data bits that a table does not list are reserved.

.. list-table:: Answer header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``opcode``
     - the request's opcode plus 0x80
   * - 55:48
     - ``tag``
     - the request's tag
   * - 47:44
     - ``target``
     - the request's target
   * - 43:40
     - ``table``
     - the request's table
   * - 39:32
     - ``status``
     - see below
   * - 31:0
     - ``index``
     - the request's index

A read with status 0 is answered with the header and one data word, which
carries ``cfg_out_last``. Every other answer is the header alone, with
``cfg_out_last`` set.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - unknown opcode
   * - 0x02
     - unknown target or table
   * - 0x03
     - index out of range
   * - 0x04
     - wrong length: a write of one word, a read of two words, or any
       packet of three words or more
   * - 0x05
     - write to a read-only table

A packet longer than two words is consumed to its last word and answered
once with status 0x04, with the first word's fields. A packet of three words
or more always gets status 0x04. Any other packet with several faults gets
the lowest of their codes. A packet with an error
changes nothing. Requests take effect in the order of their packets, so a
read after a write to the same entry returns the written value.

Slice tables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Access
     - Index
     - Data
   * - 0 parameters
     - read, write
     - E-CID, 0 to 2,047
     - bits 31:16 rate, bits 15:8 burst, bits 7:0 quantum
   * - 1 state
     - read
     - E-CID, 0 to 2,047
     - bits 63:46 tokens, 45:28 deficit, 27:14 head length, 13:11 packet
       count, 10:0 last refill time
   * - 2 leaf bitmap
     - read
     - word, 0 to 63
     - bits 31:0 active, 63:32 paused, for E-CIDs 32 x index to
       32 x index + 31

The rate is in bytes per tick with 7 fraction bits, so 0xFFFF is almost
512 bytes per tick (640 Gb/s). The burst is the field times 512 bytes, and 0
blocks the E-CID. The quantum is the field plus one, times 64 bytes. A
parameter write takes effect for an E-CID from its second turn that begins
after the write's answer, at the latest.

A state read returns the word last written to the E-CID's state bank. While
the E-CID is in the scheduling pipeline, or has commands without an answer,
the read can return an older value. Leaf reads are likewise free in order
against updates in flight.

Top tables
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Access
     - Index
     - Data
   * - 0 pause entries
     - read
     - link times 2,048 plus E-CID, 0 to 8,191
     - bit 18 armed, bits 17:0 expiry
   * - 1 time
     - read
     - 0
     - bits 17:0 ``now``

Pass-through bus
----------------

``meta_out_valid`` and ``meta_out_data`` at edge t+2 equal ``meta_in_valid``
and ``meta_in_data`` at edge t. There is no handshake. During a core reset
``meta_out_valid`` is low. ``meta_in`` is dropped until the release has
passed the reset synchronizer, 4 or 5 ``core_clk`` edges after ``core_rst_n``
rises, and ``meta_out_valid`` stays low for up to 7 cycles after
``core_rst_n`` rises.

Test
----

Scan chains 0 to 31 are the slices' (slice N has chains 8N to 8N+7), chains
32 to 37 hold the top's ``core_clk`` registers and chain 38 its ``ts_clk``
registers. ``scan_en`` selects shift, and ``test_mode`` routes every reset
from its pin and enables every clock gate by ``scan_en``. Each chain is at
most 600 flops long and inverts its data an odd or even number of times,
which the chain table in the plan gives.
