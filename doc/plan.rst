Nubra-ESCH design plan
======================

Nubra-ESCH (``esch``) schedules the egress of four 400GbE cascade links in an
802.1BR controlling bridge. The chip holds four copies of the block, one for
every four links. Each link is served by a slice (``esch_slice``), a partition
that is hardened once and placed four times as ``u_slice0`` to ``u_slice3``.
The top level holds the units that the four slices have in common. The block
is built in ASAP7 and signs off at 900 MHz in Rev A. Rev B reaches 937.5 MHz
by timing ECO rounds on the routed databases of Rev A. The formats and the
behaviour seen at the ports are stated in the interface specification and are
not repeated here.

A slice makes one scheduling decision per ``core_clk`` cycle. The statement of
work asks for 1.5 times the minimum-frame rate. That is 1.5 x 595 Mpps =
892.5 million decisions per second (0.99 per cycle at 900 MHz) in Rev A, and
1.5 x 625 Mpps = 937.5 million (1.0 per cycle at 937.5 MHz) in Rev B. Every
stage of the slice must therefore accept a new decision in every cycle.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Count
     - Contents
   * - slice
     - ``esch_slice``
     - 4
     - search, prefetch, decision, write-back, configuration access and 21
       macros, about 50,000 cells at synthesis
   * - configuration engine
     - ``esch``
     - 1
     - packet parser, table access in the slices and the top, answers
   * - pause tracker
     - ``esch``
     - 1
     - four pause ports, two ``fakeram7_2048x39``, expiry sweep
   * - time base
     - ``esch``
     - 1
     - ``ts_clk`` counter, Gray crossing, ``now`` in ``core_clk``
   * - pass-through
     - ``esch``
     - 1
     - two register stages of 641 bits (``u_pass``)
   * - fan-out
     - ``esch``
     - 4
     - one register stage beside each slice (``u_fanout0`` to ``u_fanout3``)

The first synthesis of each level at 2,048 E-CIDs gave about 50,000 cells for
the slice and 7,700 for the top's own logic (runs r03 and r01), against the
statement of work's estimates of 22,000 and 15,000. Every holder of a state
word in the slice carries its own increment and refill logic, which the
estimate did not foresee. The planned size is therefore about 208,000 cells
and 86 macros for the block.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 1.111 ns in Rev A, 1.0667 ns in Rev B, 10 ns in scan shift
     - every port and all logic except the time counter
   * - ``ts_clk``
     - 6.4 ns, 10 ns in scan shift
     - the time counter and its Gray register only

``ts_clk`` comes from the time-sync reference of the chip and is asynchronous
to ``core_clk``. The only paths between the two clocks are the Gray-coded
count and the ``ts_rst_n`` synchronizer into ``core_clk``. Both are bounded to
one ``core_clk`` period in the constraints, so that the bits of one count
arrive together.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
also at FF. The macros have typical Liberty views only and are derated by 10%.
The fakeram inputs need about 50 ps of hold at every corner, which is fixed by
buffers at their pins.

Every clock gate is an ``esch_clock_gate`` (an ICG cell whose test enable is
``scan_en``). Gates are used on wide register groups with an enable, such as
the write-back queue, the outstanding list, the candidate queue and the
configuration request registers. The registers of the one-cycle decision loop
are not gated.

Each slice has its own clock tree. The tree of the top drives the four slice
clock pins, the two tracker memories and the registers of the top. It is
built on placement and balanced afterwards on global-route wires, where every
branch (a leaf buffer or clock gate with its registers, a memory, or a slice
pin) gets delay buffers until it arrives with the latest branch. A slice
counts at its clock pin plus the middle of the tree delays that its timing
model gives, so that the top's registers fall in the middle of the slice's own
spread. The registers of both levels must arrive within 10% of the period
(111 ps) of each other at both corners. The clock tree is frozen for Rev B.

After routing, the ECO stages move clock branches by threshold swaps of
their buffers. In the slice, a leaf that clocks port registers more than 40
ps from their mean takes a faster or slower flavour, because Rev B keeps the
tree and allows 5% of its own period (53.3 ps) of port register skew. In
the top, each slice is aligned to the middle of the top's registers after
the setup swaps, and a choice of flavours stands only if the paths into the
slice keep the 10 ps setup margin.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

Logic flops use a synchronous active-low reset, because the ASAP7 scan flops
have no asynchronous reset. Only control flops (valid bits, pointers, state
machines) are reset, and datapath registers are not. The reset comes from an
``esch_reset_sync``.

.. list-table:: ``esch_reset_sync``
   :header-rows: 1

   * - Stage
     - Flops
     - Behaviour
   * - ``meta_n[1:0]``
     - 2
     - cleared at once by ``rst_n`` low, and release shifted in from a
       constant 1
   * - ``align_n[1:0]``
     - 2
     - plain flops that carry ``meta_n[1]``, so that assertion also reaches the
       logic on a clock edge

The output ``rst_sync_n`` is ``align_n[1]``, or ``rst_n`` itself when
``test_mode`` is 1. Without the two plain stages an assertion would reach the
synchronous reset inputs at any time in the cycle, and flops of one handshake
could take the reset at different edges. The synchronizer flops are not
scanned, and scan controls every reset from its pin through ``test_mode``.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Place
     - Clock
     - Input
     - Resets
   * - each slice
     - ``core_clk``
     - ``core_rst_n``
     - the control flops of the slice
   * - top
     - ``core_clk``
     - ``core_rst_n``
     - the ``core_clk`` control flops of the top
   * - top
     - ``ts_clk``
     - ``ts_rst_n``
     - the time counter
   * - top
     - ``core_clk``
     - ``ts_rst_n``
     - the hold of ``now``

Each slice has its own synchronizer so that the reset of every level is a
short local tree that meets one cycle.

An assertion clears ``meta_n[1]`` at once. The first plain stage may sample
the change at the first edge, so it is certain to hold 0 after the second.
``rst_sync_n`` falls after the third edge and the logic takes its reset at the
fourth. A release passes all four stages, so ``rst_sync_n`` rises four or five
edges after it.

The minimum length of ``core_rst_n`` is 8 ``core_clk`` cycles. A reset of that
length is applied in every level by its fourth edge whatever its phase, which
leaves four cycles of margin.

The minimum length of ``ts_rst_n`` is 4 ``ts_clk`` cycles and 8 ``core_clk``
cycles. On the ``ts_clk`` side the counter is cleared by the fourth edge of
``ts_clk``, before the release. On the ``core_clk`` side the hold of ``now`` is
applied by the fourth ``core_clk`` edge (4.4 ns). The cleared count can appear
no earlier than the third ``ts_clk`` edge (12.8 ns) and two synchronizer
stages later, so the hold is always in place before it arrives. At the
functional periods the 4 ``ts_clk`` cycles (25.6 ns) are the longer of the two
lengths.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After a core reset each level clears its memories before its ports become
ready. Parameter tables are not cleared.

.. list-table::
   :header-rows: 1

   * - Level
     - Cleared
     - Cycles
   * - slice
     - leaf bitmap and summary
     - 64
   * - slice
     - every state word (16 banks at once), zero with the stamp set to ``now``
     - 128
   * - top
     - every pause tracker word (both memories at once)
     - 2,048

The tracker sweep is the longest. With the four release edges of the
synchronizer it ends well inside the 2,200 cycles that the interface
specification allows.

The slice
---------

Each slice serves E-CIDs 0 to 2,047 of its link. The E-CID count is the sizing
parameter (planned 2,048, accepted 1,024 to 4,096), and every macro below is
sized for 2,048.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro (wrapper)
     - Count
     - Organization
     - Contents
   * - state
     - ``fakeregfile_128x64``, two ports with write mask
       (``esch_ram_state``)
     - 16
     - bank = E-CID bits 3:0, word = E-CID bits 10:4
     - one state word per E-CID
   * - parameters
     - ``fakeram_256x64``, one port without mask (``esch_ram_param``)
     - 4
     - two 32-bit entries per word, interleaved on the low E-CID bits
     - rate, burst and quantum
   * - leaf bitmap
     - ``fakeregfile_64x64``, two ports with write mask (``esch_ram_leaf``)
     - 1
     - word w holds E-CIDs 32w to 32w + 31
     - active bits 31:0, paused bits 63:32

The low E-CID bits select the bank, so the 32 E-CIDs of one leaf word spread
over all 16 banks. The parameter memory of E-CID e is e[1:0] xor e[5:4] xor
e[9:8], so that successive candidates read different memories, and the
E-CIDs of one bank spread over all four as well. A parameter write from the
configuration is a read-modify-write of the 64-bit word and blocks only one
memory for two cycles.

.. list-table:: State word
   :header-rows: 1

   * - Bits
     - Field
     - Width
     - Rule
   * - 63:46
     - tokens
     - 18
     - signed, saturating
   * - 45:28
     - deficit
     - 18
     - signed, saturating
   * - 27:14
     - head length
     - 14
     - from the enqueue or the last answer
   * - 13:11
     - packet count
     - 3
     - saturates at 7
   * - 10:0
     - last refill time
     - 11
     - low bits of ``now`` at the last refill

.. list-table:: Parameter entry
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - 31:16
     - rate
     - bytes per tick with 7 fraction bits
   * - 15:8
     - burst
     - 512 bytes
   * - 7:0
     - quantum
     - 64 bytes, less one

The field positions are the ``ST_*`` and ``PRM_*`` constants of ``esch_pkg``.

The summary is 64 flops. Bit w is set while leaf word w may hold an eligible
E-CID (active and not paused). Leaf updates are masked writes without a read.

Scheduling pipeline
~~~~~~~~~~~~~~~~~~~

#. Search. A round-robin find-first over the summary selects a leaf word. The
   word is read, and a find-first within it yields eligible E-CIDs into a small
   candidate queue. The search runs ahead of the decision and supplies one
   candidate per cycle, also when every leaf word holds only one eligible
   E-CID. Between two turns of an eligible E-CID no other E-CID gets more than
   two turns.
#. Prefetch. The state word and the parameters of the candidate at the head of
   the queue are read, refilled over two cycles and given the quantum of the
   turn, and the bypasses keep the word current. Every word in the prefetch
   queue therefore holds its quantum and can begin its turn in the next cycle.
   A candidate that an entry of the write-back queue holds takes its word and
   its parameters from the entry, and one whose word the pipeline already
   holds (a follower) copies them, so neither reads a memory. A candidate
   found only in the queue's write register takes its word there and reads
   its parameters.
#. Decide. The current E-CID is held in flops and its tokens are refilled at
   every tick. In each cycle the slice stays with it if the E-CID is active and
   not paused, its deficit and its tokens are not below the charge, and its
   packet count exceeds its commands without an answer. Otherwise it advances
   to the prefetched word plus the corrections still pending for it, or, when
   the next turn belongs to the current E-CID, to the current state plus the
   quantum. A word that leaves the current register while a follower waits in
   the prefetch is forwarded to the follower with the quantum of its next turn
   added, so the follower can be chosen in the next cycle. This choice is an
   18-bit compare and a select from flops and sets the clock, so everything
   else is computed a cycle ahead.
#. Command and write-back. The decision loads the two-entry command buffer,
   whose head is the dequeue command offered on the port, and pushes the
   updated word into the write-back queue. The decision issues only while the
   buffer's registered space flag is set, so ``pb_deq_ready`` loads nothing
   but the buffer's flags. A command joins the outstanding list in the cycle
   after its transfer, and a buffered command whose E-CID is paused, or whose
   head length an answer changes before it is offered, is removed and its
   charge returned through the answer slot. A waiting command is kept when
   the head leaves in the answer's cycle, because it is offered at once. A
   command with a replaced head length therefore reaches the port no later
   than the third cycle after the answer, or is removed, and the testbench
   fails an older charge. The buffer reports each removal to the decision in
   the next cycle. When a command waiting behind the head
   is removed, the buffer's space flag and the decision both count the
   removal at the next edge, and the decision stops counting the command
   against the packet count of its current E-CID, although the charge comes
   back later. Other holders of the E-CID, including a word that enters the
   current register by an advance, count the command until its charge is
   back, and the write-back queue waits for the charge of a removed command
   as for an answer. An offered command is removed only for a pause, and the
   decision counts that removal one edge later. The write-back queue holds
   the word until its answers have arrived, merges them and writes the bank
   once. A newer word for the same E-CID replaces the older one, so each
   decision costs one bank write. Each entry also keeps the E-CID's 32
   parameter bits, which follow parameter writes, and hands them to the
   prefetch with the word.

The quantum, (field + 1) x 64 bytes, is added at the start of each turn. An
enqueue sets the deficit to 0. The prefetch has the read port of each bank and
the write-back queue its write port. The background pass takes a read port
only where the prefetch leaves it free, except when a bank is overdue
(`Background pass`_). Configuration accesses have the first claim on the ports
in one cycle in 16. A state read then takes the prefetch read path and holds
every candidate that reads a bank. A parameter access holds only a candidate
that reads the same parameter memory, and its claim, decided a cycle ahead,
passes once to the next such cycle when the candidate that the pass guesses
for the head reads that memory, so the access waits at most 32 cycles for it.
An enqueue for a word that no holder has is a masked write, which goes ahead
of the write-back queue on its bank.

Queue manager contract
~~~~~~~~~~~~~~~~~~~~~~

A command carries the E-CID and its charge, the last head length known. The
slice keeps the E-CID and the charge of every command in the outstanding list
(8 entries, in order), so an answer needs neither. An answer pops the list,
adds the charge minus the true length to the deficit and the tokens, and sets
the head length and the packet count. A command is not sent while the list is
full.

A busy E-CID gets a command at every edge. Each command is decided one edge
before its transfer, because the command buffer stands between the decision
and the port. An answer's packet count counts for the decision one edge after
the answer is accepted, its head length two edges after it, and its correction
of the deficit and the tokens three edges after it, once the correction has
passed the pending register beside the current word. When answers are accepted
L cycles after their commands' transfers, each decision is therefore made
while L + 1 commands of the E-CID have no answer. The E-CID stays only while
its packet count exceeds that number, and the count saturates at 7, so L may
be at most 5. The longest answer latency is therefore 5 cycles. A later answer
is handled correctly and only lowers the rate. At that latency a slice has at
most six commands without an answer and one offered, so the 8 entries never
stop a queue manager that keeps the contract.

Tokens and deficit
~~~~~~~~~~~~~~~~~~

A command is sent only when the tokens and the deficit, as the decision
knows them, cover its charge. The decision does not know every correction
that has arrived. An answer's packet count counts from the second edge after
its acceptance and its correction from the fourth, so up to two answers, one
a cycle, have freed a command slot without their corrections in the tested
values. A correction that the prefetch queue is adding to its head when the
decision takes that word is one of them. After a charge each value is
therefore at least the sum of two corrections. One E-CID has at most 7
commands without an answer, because the count saturates at 7 and must exceed
them, and each answer corrects by at least -16,383, so the lowest value is
-9 x 16,383 = -147,447. That is below the 18-bit signed range, which reaches
-131,072, so in the worst case the value saturates there and up to 16,375
bytes of charges are lost each time. The case needs nine answers in a row
whose true lengths exceed their charges by nearly 16,383 bytes, with the
tokens or the deficit just covering the charge. Bench runs token_overrun and
deficit_overrun drive it with answers of 16,383 bytes against a charge of 1,
and the E-CID then sends 1.128 times its rate or gets 1.108 times its
quantum share. The present RTL has no mend for this fault. The upper end
(131,071) can be reached only when charges are returned to tokens that a
refill has brought to the burst (at most 255 x 512 = 130,560 bytes), and the
saturation covers that case. Returned charges can keep the tokens above the
burst until the next refill brings them down.

Refill
~~~~~~

The rate r is in bytes per tick with 7 fraction bits. Between the stamps
``t1`` and ``t2`` an E-CID earns ``floor(r * t2 / 128) - floor(r * t1 / 128)``
bytes. The stamps are the low 11 bits of ``now``, so the slice computes
``p1 = (r * t1) >> 7`` and ``p2 = (r * t2) >> 7`` and adds ``r << 4`` when
``t2 < t1``. The wrap term is exact because 2,048 ticks earn
r x 2,048 / 128 = 16r bytes, an integer. The floors therefore telescope over
any number of refills, and no fraction of a token is lost, however small the
rate. The rule holds while the time between two refills is under 2,048 ticks
(13.1 us). A refill leaves the tokens at most at the burst. The cap is taken
against the tokens and the corrections pending when the refill starts, and
tokens above the burst, as after a write that lowers it, get a negative
amount that brings them down to the burst. A correction that arrives after
that point is added on top. The cap and the burst that it applies come from
the same parameters, a write in the same cycle included. A decision may use
a value of ``now`` up to 8 cycles old.

The current register launches a refill whenever its three refill stages are
free, so at most once in 3 cycles. It refills its own word whenever ``now``
has moved past the word's stamp, and a word of the prefetch queue or the
write-back queue whose stamp is 512 ticks old goes first. The result is
offered for 4 cycles to whichever copy holds the word with the stamp that the
refill started from, and a newer result replaces the offer. The register does
not launch for its own word in the cycle in which that word takes a result. A
word exactly at its burst earns nothing and its stamp follows ``now``, while a
word above its burst keeps its stamp, so the refill of the next tick is taken
and lowers the tokens. A prefetch queue entry takes a result also in a cycle
in which the queue's correction adder serves it, because that adder then adds
the refill as well. A write-back queue entry refuses a result in the cycle of
an answer for it, and the prefetch refills the word when it reads it back.

Every state word is refilled at least once in 1,024 ticks, half the wrap. A
word that the pipeline holds is refilled there, by the current register at
every tick and by the prefetch stage and the write-back queue before its stamp
is 512 ticks old. Every word in its bank is refilled by the background pass.

Background pass
~~~~~~~~~~~~~~~

The pass keeps one word pointer and one age per bank. The age counts the
cycles since the bank's pointer last moved. A visit reads the word at the
bank's pointer and its parameters, refills the tokens to ``now`` and writes
the tokens and the stamp back by a masked write, three cycles after the read.
The pointer then moves to the next word of the bank.

The pass chooses the bank of each visit in the cycle before the visit and
registers the choice with the word's E-CID. The choice reads registers alone,
so neither the pop nor the write-back lookup reaches it. Among them is the
candidate queue's guess of the candidate at the head in the visit cycle,
registered a cycle ahead with the pop as its select: the entry behind the
head after that pop, or the head when no entry is behind it, with the
parameter memory that it reads. The guess holds whenever the prefetch pops in
every cycle, which is when a held pop would cost a decision. It takes an
entry pushed in the cycle before, and misses one dropped then. A bank is not chosen while a visit of
it is in flight to its pointer, and a granted visit moves the pointer one
cycle after the visit. The choice follows these rules in turn, each by a
find-first from a rotating start:

#. A bank whose age has reached 26 cycles is overdue. The first overdue bank
   whose read port and parameter memory the guessed candidate leaves free is
   visited, or else the first overdue bank. The visit goes ahead whatever the
   prefetch does, and a candidate at the head that reads the same bank or
   parameter memory waits one cycle. A follower and a candidate that the
   write-back queue holds read no memory and are popped as usual, so an
   overdue visit is never refused. The visit also goes ahead of a
   configuration access.
#. Otherwise the pass visits a bank whose age is at least 20 cycles, or else
   one whose age is at least 14 cycles, among the banks whose read port and
   parameter memory the guessed candidate leaves free. The pass thus makes
   about one visit per cycle and gives each bank 12 cycles in which a free
   visit can meet it before it is overdue. When the guess is wrong and the
   candidate at the head needs the same port, the visit is not granted and
   the choice is made again.
#. A prefetch read of the word at a bank's pointer counts as that word's
   visit and moves the pointer, because the prefetch refills every word that
   it reads and the word returns to its bank with a fresh stamp. The read is
   compared with the pointers one cycle later. When the E-CIDs of a busy bank
   are served in turn, as in the one-bank workload, the pointer follows the
   prefetch and the bank is seldom overdue.

A pointer moves only past the word that it points at, so a visit of a word
that a prefetch read has just passed moves nothing. A bank is overdue once
its age reaches 26. An overdue bank is passed over only for another overdue
bank, one per cycle. A bank that has been visited is not overdue again for 26
cycles, so while one bank waits each of the other 15 is chosen at most once.
Every overdue bank is therefore chosen within 15 cycles, visited in the next
cycle and its pointer moves at the edge after that. Every pointer moves at
least once in 26 + 15 + 3 = 44 cycles, and every word of a bank is visited at
least once in 128 x 44 = 5,632 cycles. The pass's write waits for an
enqueue's write to the same bank and, for up to three cycles, for the
write-back queue's write to that bank, and its queue of 5 words keeps reading
meanwhile. Only a run of enqueues for idle words of one bank, at most 128
after a core reset, can stop its reads for longer.

.. list-table:: Longest visit interval of a word in its bank
   :header-rows: 1

   * - Case
     - Cycles
     - Rev A, 1.111 ns
     - Rev B, 1.0667 ns
   * - normal
     - 5,632
     - 978 ticks
     - 939 ticks
   * - with 128 enqueue writes in the same bank
     - 5,760
     - 1,000 ticks
     - 960 ticks

Both are inside the 1,024 ticks that the refill needs, also with the 8 cycles
by which ``now`` may be late. The bound holds for the copy in the bank. A word
that the pipeline holds is refilled by its holder, and the bank's older copy
is replaced when the word returns, so the bound for the newest copy is the
same. A whole word written by the write-back queue while a visit is in flight
is newer, and the visit drops its write.

A visit costs a decision slot only when it is overdue and the candidate at the
head reads the same bank or parameter memory, and then only when the
prefetch has no prepared word to spare. A bank becomes overdue when the
guessed candidate has needed its ports for 12 cycles, and the overdue visit
holds the candidate only when the guess is wrong or every overdue bank meets
the guessed candidate. In a bank that the prefetch reads in every cycle, a
word that the prefetch does not read in the pointer's order, such as an idle
E-CID, is visited up to 44 cycles after the word before it, so a bank whose
words are all read in order loses nothing, and a bank with idle words loses
up to one slot in 29 cycles while the pointer crosses them.

Lost decision slots
~~~~~~~~~~~~~~~~~~~

A change of turn costs no slot, because every prefetched word holds its
quantum, a forwarded word carries it, and a candidate that the pipeline or an
entry of the write-back queue holds reads no memory. The head of the prefetch
queue is offered in the cycle in which a refill is added to it, and the
decision adds that refill to the head's tokens beside the pending correction.
A pop is held only when its candidate reads the bank or the
parameter memory that an overdue visit or a configuration parameter access
takes, or reads a bank while a configuration state read takes the prefetch
read path. One
to eight backlogged E-CIDs with turns of one to three 64-byte frames make
1.000 commands per cycle at answer latencies of 1 and 5 cycles (bench run
short_turns), and so do two E-CIDs that alternate with turns of 9 and 5
frames (bench run alternating_turns). With 12 to 256 backlogged E-CIDs
spread over the banks and one-frame turns the overdue visits hold fewer than
two pops in 10,000 cycles, and bench run short_turns reads 1.000 commands per
cycle at answer latencies of 1 and 3 and at least 0.992 at 5. Those last
losses are not held pops, and their cause has not been traced. E-CIDs packed
in one bank among idle words lose up to one slot in 29 cycles while the
overdue visits cross that bank (`Background pass`_).

Slots are still lost in these cases:

- an overdue visit or a configuration parameter access meets a candidate
  that reads its memory while the prefetch has no word to spare, which the
  guess of the head avoids in most cycles (`Background pass`_),
- a configuration state read holds a candidate that reads a bank, at most
  once in 16 cycles,
- a candidate found only in the write register of the write-back queue reads
  the parameter memory and can be held in the same way, which the bench runs
  have not shown,
- a refill that brings the head's tokens down to a lowered burst holds the
  issue of the advance that takes the head,
- a candidate whose word shows it inactive is dropped (`Coherence rules`_),
- E-CIDs without tokens and queues of one frame (`Open cases`_).

Coherence rules
~~~~~~~~~~~~~~~

A state word can be held by the prefetch stage, the current register, the
write-back queue and its bank, newest first. It is changed by decisions,
answers, enqueues, the background pass and the initialization sweep.

#. A whole word from a newer holder replaces every older copy. A word read
   from the bank is replaced by a copy that the pipeline holds.
#. Answers, quanta and refills are increments and are added to the newest
   copy, wherever it is.
#. An enqueue sets the head length, the packet count and a deficit of 0 in the
   newest copy, or in the bank by a masked write when no holder has the word.
#. The background pass visits held words too and writes the refilled tokens
   to the bank, and a whole word written by the write-back queue while the
   visit is in flight cancels the visit's write.
#. A set of a summary bit wins over a clear. The search drops its clear when
   any leaf write reached the word between its read and the clear, and leaf
   writes are forwarded into reads of the same word in flight.
#. The search stages (the word being read, the find-first and the candidate
   queue) are holders for pauses. A pause set is compared with every holder
   and with every candidate entering the queue until its leaf write has
   landed, and pause writes have the first claim on the leaf write port.
#. A command that is offered and not yet taken when a pause for its E-CID takes
   effect is withdrawn, and its charge is returned as an answer with true
   length 0 would return it.
#. A candidate whose word shows it inactive is dropped at the cost of one
   slot. This happens when an E-CID empties while it waits in the queue.
#. After a core reset the queue manager drops the answers it still owes and
   sends an enqueue for every queue that is not empty.

Interface between the top and a slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides ``core_clk``, ``core_rst_n``, the test ports and its packet-buffer
ports, which go straight to the block's ``pbN_*`` ports, a slice has these
ports. All inputs come from the fan-out register of the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``pause_set_valid``, ``pause_set_ecid``
     - 1, 11
     - in
     - pause an E-CID
   * - ``pause_clear_valid``, ``pause_clear_ecid``
     - 1, 11
     - in
     - end the pause of an E-CID
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - 1, 1
     - in, out
     - configuration request
   * - ``cfg_req_write``, ``cfg_req_table``, ``cfg_req_index``,
       ``cfg_req_wdata``
     - 1, 2, 11, 32
     - in
     - table 0 parameters (read, write), 1 state (read), 2 leaf (read), index
       is an E-CID or a leaf word
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - 1, 64
     - out
     - one pulse per request, with the read data or 0 for a write
   * - ``time_now``
     - 18
     - in
     - ``now`` in ticks, advancing by 0 or 1 per cycle

At most one of ``pause_set_valid`` and ``pause_clear_valid`` is high in a
cycle, and the events for a slice arrive in order. If a set for E-CID e is
sampled at edge S, no command for e is taken at an edge later than S + 4 until
a clear for e arrives. A clear makes e eligible again if it is active.

The top sends a configuration request only after the response to the one
before, and it sends only requests that it has checked. The slice answers
within 40 cycles. ``cfg_req_ready`` and ``pb_enq_ready`` are low during reset
and the initialization sweep. ``pb_enq_ready`` can also fall, rarely, when a
bank write port is busy.

Open cases
~~~~~~~~~~

Two cases from the design review are not yet fixed in the design.

An active E-CID whose tokens do not cover its head length stays eligible in
the search, so it is prefetched and passed over again and again, and each pass
costs a decision slot. The planned rule takes such an E-CID out of the search
and restores it by a timed wake-up when its refill will cover the head length.
This rule is future work. The RTL of run r26 kept a waiting flag for each
E-CID in the leaf memory, and a bench run with 2,047 shaped E-CIDs reached
1.000 commands per cycle on it. It was not taken because of its placement,
which is given with the next case. Bench run token_wakeup measures the case on
the RTL of this revision: 2,047 shaped E-CIDs of one link that have no tokens,
beside one unshaped E-CID with a quantum of 1,536 bytes and a deep queue of
64-byte frames, leave that E-CID 0.008 to 0.012 commands per cycle over
windows of 6,000 cycles. The figure does not depend on the unshaped E-CID's
index, and 0.008 is measured at every index in some windows. The waiting rule
and its wake-up bound are not part of the interface yet, so the bench and the
reference model apply them only to a run given the plusarg
``+wait_for_tokens``.

A queue that holds one frame costs two leaf writes per frame, a set at its
enqueue and a clear at the answer that empties it, on the one write port of
the leaf. One-frame traffic is then held to half a frame per cycle. Bench
run one_frame measures the case. With rate 0xFFFF, burst 255, quantum field
0 and answers 1 or 5 cycles after each command, over windows of 3,000 cycles,
one E-CID in each of the 64 leaf words gets at least 0.515 frames per cycle,
two E-CIDs in each of 32 leaf words or in each of the 64 at least 0.990, and the 32 E-CIDs of one leaf word at least
0.995. The planned fix is an update buffer that merges sets and clears by
leaf word into one masked write.
Run r26 kept the active flags in 2,048 flops, and bench run one_frame
reached 0.997 to 1.000 frames per cycle on its RTL. It was not taken, because
its slice (73,907 cells and 15,770 um2 with macros at synthesis) placed at
61.5% utilization in the present outline, against 52% within 2 points, with
a setup slack of -1,173 ps at the slow corner on the path from the candidate
queue's head through the find-first over the flop-held flags and the
pass-over test into the search's pending stage.

Run r32b tried both cases without new flags per E-CID. Leaf bits 31:0 listed
the E-CIDs that the search may yield, an E-CID short of tokens was unlisted
when its word reached its bank and listed again by the background pass, and
a 7-bit register per leaf word let a queue that empties and fills again, alone
in its word, keep its leaf bit without a write. The bench reached 1.000
commands per cycle in token_wakeup and 0.943 to 0.976 frames per cycle in
one_frame, where the background pass takes the slots that remain. The slice
placed at 57.3% utilization and -244.0 ps and was not taken. Its record lists
the next steps.

The top
-------

Configuration engine
~~~~~~~~~~~~~~~~~~~~

The engine takes one packet at a time and answers every packet in order. It
checks the opcode, target, table, index range, length and read-only tables
itself, so a slice sees only valid requests. A slice request goes over
``cfg_req`` through the fan-out register of that slice, and the engine waits
for ``cfg_rsp_valid`` before it goes on. The pause table is read from the
tracker and the time table from ``now``. ``cfg_in_ready`` stays low until the
tracker sweep has ended.

Pause tracker
~~~~~~~~~~~~~

Each tracker memory serves two links at the same E-CID index. Memory 0 serves
links 0 (a) and 1 (b), and memory 1 serves links 2 (a) and 3 (b). The E-CID is
the address.

.. list-table:: Pause tracker word
   :header-rows: 1

   * - Bits
     - Field
   * - 38
     - unused, written 0
   * - 37
     - link b armed
   * - 36:19
     - link b expiry
   * - 18
     - link a armed
   * - 17:0
     - link a expiry

The memories have one port and no write mask, so every change is a read and a
write of the whole word. The port follows a fixed frame of 8 cycles made of
four atomic read-modify-writes, each a read in one cycle and its write in the
next with nothing between them. Because no other access comes between the
read and the write, two links can change the same word in one frame without
erasing each other's entry.

.. list-table:: Port frame of each tracker memory
   :header-rows: 1

   * - Cycle
     - Access
   * - 0, 1
     - read and write for the message of link a
   * - 2, 3
     - read and write of sweep word k
   * - 4, 5
     - read and write for the message of link b
   * - 6, 7
     - read and write of sweep word k + 1

A pause port is ready in one cycle of each frame and so accepts one message in
8 cycles. The sweep visits all 2,048 words in 1,024 frames, that is 8,192
cycles (9.1 us, or 8.7 us in Rev B). A configuration read of the pause table
takes a message slot of its memory in which no message was accepted. If a
message takes the slot, the next message slot is kept for the read and its
pause port is not ready in that frame, so the read waits at most two message
slots and a pause port at most 16 cycles.

A message is turned into a set or a clear for its slice when it is accepted,
not when its word is written. A message with time 0 gives a clear. Otherwise
the expiry is ``now`` plus the quanta divided by 5 and rounded up, in 18 bits.
The division is a multiply by 52,429 and a shift by 18 of the quanta plus 4,
which is exact for every 16-bit value, and it is pipelined ahead of the slot.
The longest pause (65,535 quanta) is 13,107 ticks (83.9 us).

The sweep reads each word and checks both armed entries. An entry has expired
when ``(now - expiry) mod 2^18`` is below ``2^17``. The sweep then sends a
clear to the slice of that link and writes the entry unarmed. A message counts
as accepted and not yet written from its accepting edge until the write of its
slot. The sweep compares such a message with the word it holds, and drops its
clear and its write for a matching entry, so a pause refreshed near its expiry
is never released. Every entry is visited within 8,192 cycles (about 1,420
ticks), far inside the 2^17 ticks in which the test is unambiguous. An expired
pause is released at most 8,192 cycles after its expiry, plus the few cycles
that ``now`` and the clear take to reach the slice, within the 8,300 cycles of
the interface specification.

Sets and clears for one slice leave the tracker in order, at most one per
cycle. The events of messages leave in cycles 2 and 6 of the frame and the
clears of the sweep in cycles 3 and 7, so the two never meet.

.. list-table:: Pause bound
   :header-rows: 1

   * - Edge
     - Place
     - Event
   * - 0
     - pause port
     - message accepted
   * - 1
     - tracker
     - message registered, set sent toward the slice
   * - 2
     - fan-out
     - set registered beside the slice
   * - 3
     - slice
     - ``pause_set_valid`` sampled (edge S)
   * - 4
     - slice
     - E-CID blocked in every holder, the search stages included
   * - 5 to 7
     - slice
     - an offered command for the E-CID is withdrawn, and S + 4 = 7 is the
       last edge at which a command for it can be taken
   * - 8 to 10
     - none
     - margin of 3 cycles

The top uses 3 edges and the slice 4, which is 7 of the 10 cycles that the
interface specification allows.

Time base
~~~~~~~~~

The time counter is 4 bits wide and runs on ``ts_clk``. A Gray copy of it,
registered at the same edge, crosses to ``core_clk`` through a two-flop
synchronizer (``esch_sync``). The core side keeps its own 18-bit time ``now``
and a reference count. While the synchronized count differs from the
reference, both advance by one per cycle. A tick is 5.76 ``core_clk`` cycles,
so ``now`` normally advances by 0 or 1 per cycle, and it never runs
backwards.

While the ``ts_rst_n`` synchronizer in ``core_clk`` is asserted, and for 8
cycles after its release, ``now`` keeps its value and the reference follows
the synchronized count. The count seen last in that window is the new
reference, so a reset of the time domain alone stops the time and never makes
it jump.

The hold must outlast the crossing of the cleared count. The counter and its
Gray copy are cleared at the same edge, at or before the release, and the
cleared count reaches the ``core_clk`` side within three ``core_clk`` edges.
The release is seen at the fourth edge at the earliest, so the cleared count
has crossed before it, and the 8 cycles are margin. The interface specification
allows up to 16.

Pass-through and fan-out
~~~~~~~~~~~~~~~~~~~~~~~~

The pass-through (``u_pass``) carries 640 data bits and a valid bit through
two register stages (``stage1_valid``, ``stage1_data``, ``stage2_valid``,
``stage2_data``), which gives a latency of two cycles. The valid bits are reset
and the data bits are not. The data registers load in every cycle, because the
bus has no handshake.

The fan-out registers (``u_fanout0`` to ``u_fanout3``) carry the pause events,
the configuration requests and ``now`` to each slice through one register
stage placed beside the pins of that slice.

Floorplan
---------

The outline is a 2:1 rectangle. The slices stand two by two about a horizontal
spine, and a centre column crosses the spine. The gaps between slices are the
spine and the centre column. Both hold logic, so neither is a plain channel.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - slice macros
     - 16 x 8.36 x 33.6 + 4 x 16.72 x 42 + 8.36 x 28
     - 7,537 um2
   * - slice standard cells
     - 6,640 um2 placed with repair and taps (run r03), plus about 7% for the
       clock tree and hold buffers
     - about 7,100 um2
   * - slice core
     - (7,100 + 7,537) / 0.52 = 28,150 um2, shaped so that the block is 2:1
     - 263.52 x 107.19 um (4,880 sites by 397 rows)
   * - spine
     - 875 nets cross the tracker macros on M6 at 0.064 um pitch and 75% track
       use, 875 / 0.75 x 0.064 = 74.7 um
     - 75 um
   * - centre column
     - 2 x 20.33 um of tracker macros and 19.3 um of tracker logic
     - 60 um
   * - block
     - the east and north slices start on an 8.64 um grid, the multiple of
       the 0.192 um grid on which a slice is placed, the rows and the sites:
       328.32 + 267.84 wide, 190.08 + 111.51 high
     - 596.16 x 301.59 um

The nets that cross the tracker macros are the pass-through (641), the
configuration (about 134) and the packet-buffer nets (100). The macros block
M1 to M4 and M5 runs vertically, so these nets cross on M6, the only
horizontal signal layer above the macros. At 75 um the spine has 1,172 M6
tracks, 75% of them used at the planned count. Global routing of the top
placed 794 nets across one macro, 68% of the tracks (run r04).

The top's own logic takes about 1,500 um2, a small part of the spine and
column that the tracker macros leave free. Its size is set by routing, not by
cell area.

Slice utilization is the standard cells with taps, plus the macros, over the
slice core. It is held at 52% within 2 points and is measured on the routed
slice. The outline is fixed from measured areas at RTL freeze.

Macros in the slice
~~~~~~~~~~~~~~~~~~~

All macro pins are on M4 along one long side. Macros keep their pin edges
vertical and face the logic that uses them.

The 16 state banks stand in a row along the north edge, in 8 pairs whose pin
edges face a channel between them (one macro of a pair mirrored). The west
edge is 107 um high, so the four 42 um parameter macros stand in two columns of
two at the west end (33.4 x 84 um), with pins facing east. The state row
therefore starts east of them, and its 133.8 um of macros leave about 95 um of
the remaining 229 um for the pin channels and halos. The leaf macro, the
search and the decision logic sit in the south-east, near the ports. The
logic area below the state row is about 72 um high. Gaps under 14 um beside a
macro would get no tap cells, so they are blocked for placement.

Macros in the top
~~~~~~~~~~~~~~~~~

The tracker macros are 166.6 um tall with their pins on M4 along one long
side. Laid along the spine, their pins would face a horizontal edge that M4
cannot reach, so they stand upright in the centre column, one mirrored, facing
each other across the tracker logic. They cover the spine and reach about 45 um
into each row of slices, which leaves about 48 um free at each end of the
column.

Slices are placed R0 on the west side and MY on the east side, in both rows,
so the pins of every slice face the centre column.

Pins
~~~~

All pins of the slice are on its east edge, on M4 and M6. The packet-buffer
pins are near the south corner and the pins from the top above them. No slice
pin lies on the block edge.

.. list-table:: Slice pins on the east edge (107 um)
   :header-rows: 1

   * - Group
     - Pins
   * - ``pb_enq_*``, ``pb_deq_*``
     - 100
   * - ``pause_*``, ``cfg_*``, ``time_now``
     - 155
   * - clock, reset and test
     - 20
   * - total, over 3,390 tracks of M4 and M6
     - 275 (8%)

.. list-table:: Block pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place and layers
     - Track use
   * - west
     - ``meta_in_*``, ``cfg_*``
     - 775
     - within the spine, M4 and M6
     - 28%
   * - east
     - ``meta_out_*``
     - 641
     - within the spine, M4 and M6
     - 23%
   * - south
     - ``pbN_*``
     - 400
     - south end of the centre column, M5 and M7
     - 18%
   * - north
     - ``pauseN_*``, clocks, resets, test
     - 220
     - north end of the centre column, M5 and M7
     - 10%

The packet-buffer pins of the south slices face the free south end of the
column, where the block pins and their port buffers are placed. The
packet-buffer nets of the north slices run up the column on M5 and M7,
buffered in the column and the spine, about 175 um in all. The pass-through
stages sit in the spine at one third and two thirds of the width, so each of
the three segments is about 175 um long.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - slice
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6, M6 straps as power pins
   * - top
     - M1 to M7, M7 alone over the slices
     - rails on M1 and M2, straps on M5 and M6 in the spine and column, M7
       straps onto the slice pins, meshes on M8 and M9

ASAP7 routes M1, M3, M5, M7 and M9 vertically and M2, M4, M6 and M8
horizontally. The macro supply pins are on M4 and are joined from the M5
straps above them.

Power grid
~~~~~~~~~~

The supplies are ``VDD`` and ``VSS``. The grid of the slice ends in its M6
straps, which are its power pins. The top joins them from M7 and carries the
M8 and M9 meshes, which are fed at bump positions. The sign-off configuration
of the top lists those positions as power sources.

The slice's LEF abstract gives each M6 strap as abutting pieces of 5.4 um
(``scripts/supply_pieces.py``, called when the abstract is written). The
metal is the same, but the top's static analysis draws a macro's current at
the middle of each pin shape, and with one shape per strap it fed each slice
through a single M7 strap and read 13.60% (VDD) and 16.19% (VSS) on the top
of run r29 with the slices' power counted (run r37). With the pieces, the
current enters along the strap at every crossing of the top's M7, as it does
through the slice's own grid. The top's M8 and M9 straps are 2.0 um wide, and
the tracker channel carries an M5 strap of each net 3.6 um to either side of
its middle one.

The specification's static IR limit is 3% per rail. The drops of the two
levels add, so it is split into 1.0% for the slice and 2.0% for the top. The
top has the larger share because its mesh carries the current of all four
slices from the bumps, while a slice grid carries only its own current down
from the M6 straps above its cells. The specification's estimated macro powers
give 30.9 mW per
slice (16 x 1.6 + 4 x 1.2 + 0.5) and 5.0 mW in the top (2 x 2.5), so 128.6 mW
of macro power flows through the mesh of the top.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
     - Basis
   * - static IR drop
     - 1.0%
     - 2.0%
     - the specification's 3% per rail
   * - SLVT share in Rev A
     - at most 10%
     - at most 10%
     - the specification's 25% cap, with 15 points left for Rev B
   * - packet-buffer ports
     - 55% outside the slice (611 ps)
     - 15% for the route of about 175 um (167 ps)
     - the specification's 40% outside the block (444 ps)
   * - ports from the top
     - 35% outside the slice (389 ps)
     - fan-out register beside the slice
     - clock-to-output, a short route and skew between the trees
   * - reset pins to the synchronizers
     - half a period from the slice's pin (556 ps)
     - half a period up to the slices' pins (556 ps), one period to its own
       synchronizers
     - one period from the block's pin, counted from the clock edge at the pin
   * - setup at placement
     - WNS within 5% of the period (-55 ps) at SS
     - the same
     - ideal clocks, before the tree and repair
   * - Rev B changes per round
     - 4% of instances (2,482 of the 62,055 in the routed slice of run r31)
     - 6% of the top's own instances (1,135 of the 18,932 in the routed top
       of run r29)
     - the specification's late change

The scan ports are timed at 50% of the period in shift mode.

Rev B shortens the period by 44 ps (4%). With 4% of a slice's instances per
round, three whole rounds of Vt swaps stay under the SLVT cap (10% + 3 x 4% =
22%), and two rounds in the top (10% + 2 x 6% = 22%). Each round is proved
equivalent to the frozen netlist, and one slice master must pass in all four
placements.

The slice's timing views carry its own 5% derates, which the model writer
leaves out, at each data input. After the view is written, each input's
worst setup and hold are timed in the same session with the derates at input
slews of 0, 40, 80, 160 and 320 ps and written as tables over the slew. The
same timing without derates at no slew must give the view's own values. The
derates add 15 to 28 ps to the setup and 15 to 22 ps to the hold values at
no slew, and the top then reads its paths into the slices as flat timing
does (run r58). The views of a placed slice, read only by the top's early
run, keep the model writer's values.

Test
----

Full scan replaces every flop except the reset synchronizer stages. Chains are
stitched by placement order after global placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops per chain
   * - 0 to 31
     - slice N has chains 8N to 8N + 7 on its ``scan_in[7:0]`` and
       ``scan_out[7:0]``
     - ``core_clk``
     - at most 600 (about 4,500 flops per slice)
   * - 32 to 37
     - top
     - ``core_clk``
     - at most 600
   * - 38
     - top
     - ``ts_clk``
     - the time counter and its Gray register

The 8 chains of a slice hold up to 4,800 flops, 300 above the planned count.
The slice of this revision has 4,862 scan flops, so its chains hold 607 and
608, a listed miss (run r69).
The block has 32 + 6 + 1 = 39 chains, and a load takes at most 600 shift
cycles (6 us at 100 MHz).

These rules hold for every chain:

- it stays within one clock domain,
- it holds at most 600 flops,
- it never ends on the first stage of an ``esch_sync``, so that a first stage
  never drives a route to a port,
- it contains no reset synchronizer flop.

The ASAP7 scan flops have only an inverted output, so each flop inverts the
data once and a chain of n flops inverts it n times. The stitching step
records the length, and so the parity, of every chain with the run.

Rev B
-----

Rev B runs ``core_clk`` at 937.5 MHz. The SDC period is 1,066.667 ps, which
the documents round to 1.0667 ns, 44.4 ps shorter than Rev A's. Function,
macro placement, slice outlines, pins and the clock tree are frozen as Rev A's
final databases hold them. Rev A's RTL, constraints and flow scripts are not
changed, so make still builds Rev A's databases, and Rev B is a chain of
scripted ECO rounds on them (``eco/``). An RTL or testbench change would be a
patch in ``eco/`` that make applies to a copy. None has been needed.

Rev B's SDC is Rev A's with the period replaced, so the uncertainty (30 ps
setup, 10 ps hold), the 5% and 10% derates and the port shares are the same.
``eco/revb_constraints.py`` writes it into ``constraints/revb/`` for the
slice's functional mode and for both modes of the top, together with the
design descriptions ``designs/esch_slice_revb.json`` and
``designs/esch_revb.json``, which differ from Rev A's only in the period and
the SDC. The testbench therefore runs at 1.0667 ns in Rev B. The slice's shift
SDC does not depend on the functional period and serves both revisions.

Touched instances
~~~~~~~~~~~~~~~~~

An instance is touched by a round if the round added it, removed it, gave it
another master (a resize or a threshold swap) or moved or turned it. The
round's database is compared with its input, instance by instance, and each
instance counts once. The share is taken of the instances of the frozen
database of the same level, with fill, decap and tap cells left out of both.
``eco/touched.tcl`` prints the count and share of each kind and the count
against the frozen database over all rounds so far, and it fails when a
round's share is over its limit.

.. list-table:: Limits of a Rev B round
   :header-rows: 1

   * - Limit
     - Slice
     - Top
   * - touched instances
     - 4%
     - 6% of the top's own instances
   * - SLVT share of the cells, after the round
     - 25%
     - 25%
   * - clock tree cells changed
     - none
     - none

Rounds
~~~~~~

Round 0 is a copy of Rev A's final database. The slice has one round and the
top two. Each round reads the database of the round before it and runs these
sessions:

#. Setup swaps at SS. Setup is repaired by threshold swaps alone
   (``repair_timing -sequence vt_swap``) against Rev B's functional SDC, and
   the drivers of pins over their slew limit move one flavour faster. Clock
   tree cells are marked do-not-touch. The session fails if any wire, place or
   clock tree cell changed, or if the SLVT share is over 25%.
#. Hold swaps at SS and FF. Each cell that drives a path under 10 ps of hold
   takes the slowest flavour (SRAM, R, then L) that leaves setup through it
   above 10 ps. Scan flops are included, because the setup swaps put some of
   them on SLVT and most short hold paths run from a flop's output straight
   into a scan input. The same checks apply. The top, with a third of the
   slice's instances, runs both swap steps in one session at both corners.
#. Sizing and buffers. These run only where the swaps leave setup under 0, or
   hold under the 5 ps that the slice keeps for flat timing (0 in the top).
   Only new, resized and moved cells are legalized, and only the nets whose
   pins changed lose their wires. In the top these nets are routed in a
   session of their own, on a copy of the design trimmed to one router clip
   around their guides, and only the wires that changed are copied back. The
   round fails if any other net's routing differs afterwards, or if a router
   marker touches a net or cell that the round changed. Markers between
   objects that the round left alone are listed apart (the router reads the
   tapered pin paths of the clock nets, whose nondefault rule it then applies
   at full spacing). The slice's rounds still route in clips over the whole
   slice.

   The top's session also runs where setup stays under its 10 ps margin.
   After sizing, every net of at least 50 um between its pins on a path still
   under the margin loses its wires and is routed again on M4 to M7 alone.
   The global router puts such a net on the lowest layer that has room, and
   M3 has about twice the resistance per um of M5. Buffering cannot help a
   path whose stages all have a fanout of one, because the resizer rebuffers
   only nets with more loads. Nets that lose their wires but get no guides
   from the incremental global route, as some nets of resized cells do, are
   given guides on M2 to M7 first.
#. Extraction, and in the top a last setup pass of threshold swaps at SS
   alone on the extracted wires. With both corners in one session the port
   delays count from another reference register than sign-off picks at SS,
   so the swap session can read a path as met that misses at SS. The same
   session lightens the leaf buffers of the latest port registers, because
   the frozen tree leaves them 53.5 ps after the mean at SS, over 5% of Rev
   B's period. The other sinks of each leaf that clocks a port register more
   than 50 ps after the mean take the SRAM flavour, whose clock pin is the
   lightest, where setup through them keeps its 10 ps margin.
#. One timing report a corner, with Rev B's functional SDC.
#. The touched-instance count.

``make revb-slice`` runs the slice's rounds from ``build/esch_slice/6_final.odb``
into ``build/esch_slice_revb/`` and writes its final database and GDS, and
``make revb-top`` does the same for the top on the Rev B slice's timing views
and layout. One slice master serves all four placements, as in Rev A.

Each level is signed off again with its own configuration
(``signoff/esch_slice_revb.toml``, ``signoff/esch_revb.toml``): the same locked
limits, Rev B's SDC and design description, a period goal of 1.0667 ns and a
``[frozen]`` table whose start is Rev A's final database and which keeps the
logic, pins, outline and clock tree. Equivalence is proved against Rev A's
synthesized netlist, whose function Rev B keeps. ``make signoff`` builds and
judges Rev B after Rev A.

Status of this document
-----------------------

The RTL was frozen at commit 3df7338. From that commit on, a change to the
RTL needs a reason from a report, a review finding or a failing test, which
its commit message gives. The first full pass (runs r10 to r18) was built
from the slice RTL of commit 0008a0a. The slice RTL changed at commit
146f2c3 for review cases B1 to B3, which the bench found, for the sustained
rate of one decision per cycle and for a long path in the write-back queue,
and runs r20 and later are built from it, apart from the trials r26 and r27
below.

The freeze was reopened for review cases S1, S3, S6 and B3. The B3 fix, the
command buffer's removal report (`Scheduling pipeline`_), and the background
pass with a pointer per bank (S6, `Background pass`_) are in this revision.
The pass of run r27 chose its bank in the cycle of the pop that it could hold
and placed at -928 ps. The pass of this revision registers its choice a cycle
ahead, and run r32a placed the slice at -22.3 ps and 53.0% utilization. Run
r26 held the active flags in flops and the waiting flags in the leaf memory
(S3 and S1) and was not taken (see `Open cases`_), nor was the trial of run
r32b, which kept a register per leaf word (57.3% utilization and -244.0 ps
at placement).

The RTL was frozen again at commit d0aea77, with review cases S3 and S1 open.
Both trials that met S3 and S1 broke the slice outline and its placed
timing, so the slice of run r38 and release 1.1 are built from that RTL, and
the two rates stand as listed misses (`Open cases`_). The freeze was reopened
for four faults seen at the block's ports: the token cap after a lowered
burst, the cap decided on one parameter version and applied from another,
decision slots lost with short turns, and refills lost by an E-CID that
alternates with one other. The slice RTL of this revision mends them
(`Refill`_, `Lost decision slots`_), with 98 more flops, and placed at -19.3
ps and 53.5% utilization (run r69). Its layout is not yet complete.

The slice outline is fixed from the measured areas of the routed slice (run
r10): 7,035 um2 of standard cells with taps, clock tree and repair buffers,
and 7,537 um2 of macros, over a core of 28,247 um2, is 51.6% utilization,
within the target of 52% and 2 points. The slice die is 267.84 x 111.51 um,
and the block outline is 596.16 x 301.59 um, a die area of 179,796 um2.

The other sizes, flop counts and powers are planned values, taken from the
estimates of the statement of work and from the macro data. Figures that rest
on the typical-only macro timing views are estimates. Measured figures are
recorded in ``runs/``, with a record of each run that decided something. The
open cases above remain part of the design review until they are fixed.
