Design review
=============

Each row below is a concrete case, worked step by step through the plan, that
showed a fault. Rows R1 to R12 come from the first review of the plan and S1
to S6 from the second. Rows B1 to B3 are faults that bench probes found in
the RTL of the first freeze (commit 3df7338). Row T12 comes from the review
of the reopened freeze and is the one finding of it that concerns this
revision. A critical case makes the block behave wrongly or keeps it from
being built, a major case misses a stated target, and a minor case is a gap
in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A search reads leaf word 0 at the edge where an enqueue sets the active
       bit of E-CID 5. The read returns the old word, and the summary clear
       that follows undoes the set, so E-CID 5 is never found again.
     - critical
     - A summary set wins over a clear. The clear is dropped if any leaf write
       reached the word after the read, and leaf writes are forwarded into
       reads in flight.
     - bench run search_race
   * - R2
     - A pause for E-CID 40 blocks the holders from edge 4, but a leaf read at
       edge 3 or 4 still finds it eligible and queues it as a candidate, so it
       can be served after the 10-cycle bound.
     - critical
     - The search stages are holders. A pause set is compared with candidates
       entering the queue until its leaf write lands, and pause writes have
       the first claim on the leaf write port.
     - bench run pause
   * - R3
     - E-CID 5 alone, with 64-byte frames and a quantum of 256 bytes. Its
       prefetched next turn is overwritten by later stays, so the advance
       loads a deficit of 0 without the quantum and the E-CID starves.
       Restarting the prefetch instead halves the rate.
     - critical
     - The prefetch keeps the quantum and the refill as increments beside the
       word. An advance to the current E-CID adds the quantum to the current
       register, and answers are added to the newest copy.
     - bench run one_busy
   * - R4
     - Many E-CIDs hold one 64-byte frame each. Without a packet count the
       slice sends commands for frames that do not exist, and an enqueue and
       an answer need two transfers, which holds a slice to 450 Mpps.
     - critical
     - Enqueues and answers carry a packet count that saturates at 7, and the
       slice stays only while it exceeds the commands without an answer. The
       slice keeps each command's E-CID and charge in order, so one transfer
       carries an enqueue and an answer.
     - bench run one_frame
   * - R5
     - A 64-byte frame is followed by four of 16,383 bytes, with answers five
       cycles late. The corrections of -65,276 wrap a 16-bit deficit and token
       count to +1,458, and 64 KB leave unshaped.
     - critical
     - Tokens and deficit are signed, saturating and 18 bits wide, enough for
       7 commands of 16,383 bytes.
     - bench run long_frames
   * - R6
     - 64 backlogged E-CIDs, all multiples of 16, sit in bank 0. A decision
       and the answer to an earlier command both write bank 0 in every cycle,
       so the slice reaches 0.5 decisions per cycle.
     - major
     - A write-back queue holds each decided word until its answers arrive and
       merges them, so each decision costs one bank write.
     - bench run one_bank
   * - R7
     - The pause of link 0 on E-CID 300 has expired when a refresh of 65,535
       quanta is accepted. The sweep reads the old entry before the message
       is written and sends a clear after the set, so E-CID 300 is served
       through the new pause.
     - critical
     - A message that is accepted and not yet written is compared with the
       word of the sweep, which drops its clear and its write for a matching
       entry. Sets and clears for a slice stay in order.
     - bench run pause
   * - R8
     - A core reset alone in mid-traffic clears the leaf, so a queue that
       never emptied gets no new enqueue and is never served. Answers owed
       from before the reset are matched to new commands, and unwritten state
       words read as X in four-state simulation.
     - critical
     - A sweep after reset writes every state word and clears the leaf and the
       tracker. The queue manager drops owed answers and sends an enqueue for
       every queue that is not empty.
     - bench run core_reset, and the four-state run (tests/fourstate/run.sh)
   * - R9
     - A reset of ``ts_rst_n`` alone clears the count, so the core side reads
       an increment of about 162,000 ticks. ``now`` moves backwards, pauses
       last up to 724 us and every shaper refills to its burst.
     - critical
     - ``ts_rst_n`` is synchronized into ``core_clk``. ``now`` holds during the
       reset and for a short time after it, and the first count after the
       release becomes the new reference.
     - bench run core_reset (its last part resets ``ts_rst_n`` alone 24
       times in traffic, then both domains together)
   * - R10
     - An E-CID shaped to 1 Gb/s with a 16 KB burst empties its tokens and is
       idle for 1.70 ms. An 18-bit refill time has wrapped, so it sees 22 us
       elapsed and gets 2.7 KB instead of its burst.
     - major
     - The refill time is 11 bits (13.1 us), and a background pass refills
       every idle word within 1,024 ticks in free bank slots.
     - bench run shaping
   * - R11
     - The tracker macros block M1 to M4 across the spine, and about 875 nets
       must cross them on M6. A 55 um spine has 859 M6 tracks and is 102%
       used before power.
     - critical
     - The spine is sized from every crossing net at 75% track use, and the
       outline is derived again at 52% and 2:1 from measured areas.
     - global route of the top, which reports overflow and M6 use over the
       tracker macros (runs r04 and r06, and run r12 after the clock tree:
       no overflow, at most 584 nets or 47.6% of the spine's M6 tracks)
   * - R12
     - The south edges of the south slices are the block edge, so their
       packet-buffer pins there can be reached only from outside the die or
       through the slice's own M6, and there is no room for port buffers.
     - critical
     - All slice pins are on the east edge, the packet-buffer pins near the
       south corner. The south slices face the free south end of the centre
       column, where the block pins and port buffers are placed.
     - floorplan check in CI (scripts/check_floorplan.tcl)
   * - S1
     - 64 backlogged E-CIDs with one 64-byte command per turn share the search
       with 64 shaped E-CIDs that have no tokens. Every second candidate ends
       its turn without a command, so the slice reaches 0.5 decisions per
       cycle.
     - major
     - Open. The planned rule takes an E-CID whose tokens do not cover its
       head length out of the search and restores it by a timed wake-up. It
       is future work. The trial of run r26, a waiting flag per E-CID in the
       leaf memory, reached 1.000 commands per cycle with 2,047 shaped E-CIDs
       in the bench and is not taken, because run r26 missed its outline and
       setup (see S3).
     - bench run token_wakeup (0.008 to 0.012 commands per cycle on this revision, over windows of 6,000 cycles)
   * - S2
     - An E-CID with a rate of 0.5 bytes per tick, refilled at every tick,
       earns nothing because each refill drops its fraction. Any rate with a
       fraction runs below its setting.
     - major
     - Refill takes the exact difference of floors on a rate with 7 fraction
       bits, with a wrap term of 16 times the rate, so the fractions carry
       over and none is lost.
     - bench run shaping
   * - S3
     - Many E-CIDs hold one 64-byte frame each. Each frame sets its active
       bit at the enqueue and clears it at the answer that empties the queue,
       two writes on the one leaf write port, so the slice reaches at most
       0.5 frames per cycle against 0.99.
     - major
     - Open. The search merges pending sets and clears by leaf word in a
       16-entry buffer. With answers 1 or 5 cycles after each command, over
       windows of 3,000 cycles, the 32 E-CIDs of one leaf word get at least
       0.995 frames per cycle and two E-CIDs in each of 32 words at least
       0.990, but with one E-CID in each of the 64 words nothing merges and
       they get at least 0.515.
       The trial of run r26, active flags in flops, reached 0.997 to 1.000
       frames per cycle in one_frame and is not taken. Its slice placed at
       61.5% utilization with -1,173 ps of setup slack at the slow corner.
     - bench run one_frame
   * - S4
     - Links 0 and 1 pause E-CID 300 in the same cycle. Both messages read
       the word that holds both entries before either writes it, and the
       second write puts back the old entry of the other link, so one pause
       is lost.
     - critical
     - Each tracker memory runs a fixed frame of atomic read-modify-writes,
       a read and its write in adjacent cycles with nothing between them.
     - bench run pause
   * - S5
     - ``core_rst_n`` falls just before a clock edge. The synchronizer output
       falls at once and reaches the synchronous reset inputs within the
       cycle, so some flops of a handshake take the reset at this edge and
       others at the next, and a transfer is half done.
     - critical
     - Every reset synchronizer has two plain stages after the two
       asynchronous ones, so assertion also reaches the logic on a clock
       edge.
     - bench run core_reset, and the clock-domain crossing check of
       sign-off (not run yet)
   * - S6
     - Every one-frame queue is in state bank 0. The masked write of each
       enqueue and the write-back of each decision use the write port of bank
       0, two writes per frame, so the slice reaches at most 0.5 frames per
       cycle.
     - major
     - Fixed. An enqueue for a word that the write-back queue is writing is
       merged into that write. The background pass keeps a word pointer per
       bank, counts a prefetch read of the pointed word as its visit, visits
       a free bank past 14 or 20 cycles and takes the port of a bank overdue
       for 26 cycles, so a busy bank is seldom visited against the prefetch.
       Every word is visited within 5,632 cycles (978 ticks at 1.111 ns). See
       the notes below the table.
     - bench run one_bank
   * - B1
     - A configuration state read of E-CID 233 and the background re-stamp of
       E-CID 1225 use state bank 9 in the same cycle. The configuration grant
       does not wait for the state grant, so the re-stamp receives the word of
       E-CID 233 and writes its 130,498 tokens into E-CID 1225, whose burst is
       2,560 bytes.
     - critical
     - Fixed. The re-stamp is not granted a bank whose read port a
       configuration state read takes in that cycle, and waits for the next.
     - bench run config (state reads aimed at the bank that the re-stamp is
       visiting, with idle E-CIDs at rate 0 read back), and long_frames at
       seed 27 with a 1.0667 ns period
   * - B2
     - The answers of link 2 are held while the candidate of E-CID 1331 waits
       at the head of the candidate queue. Its write-back entry refuses every
       refill while the candidate waits, because the refill is blocked by a
       pending lookup that is not being taken, and one wrap of earnings is
       lost when the stamp wraps (345 tokens against 857).
     - major
     - Fixed. A refill is refused only by an answer to the same entry, and a
       lookup taken in the same cycle leaves with the entry's old stamp, so
       the prefetch refills it from there.
     - bench run long_frames (low-rate E-CIDs behind held answers for more
       than one wrap of the refill time, with the exact token check)
   * - B3
     - One E-CID alone on link 1, with head lengths of 64 to 256 bytes and
       ``pb1_deq_ready`` high 60% of the time. The tail command is withdrawn as
       stale, and a cycle with ready high carries no command, although a lone
       E-CID must get every cycle while ready is high.
     - major
     - Fixed. The tail is kept when the head leaves in the same cycle, and a
       self-advance adds two quanta when one leaves the deficit below the
       charge. A command removed inside the command buffer is reported to the
       decision in the next cycle and stops counting against the packet count
       at the next edge, before its charge comes back through the answer
       slot. Two cases remain, which the specification states as exceptions:
       the packet count reports at most 7 while a command waits up to 7
       cycles for its answer at the longest latency, and a deficit that stale
       charges leave below the head length even with two quanta.
     - bench run one_busy (head lengths of 64 to 256 bytes on links 1 and 3
       in the back-pressure phase, with every missed ready cycle checked
       against the two exceptions), which passes at its default seed on the
       RTL of this revision, and the seed sweep (tests/seeds/run.sh), in
       which one_busy passed 50 of 50 seeds at both periods on the RTL of
       this revision (run r28, and again with the back-pressure on link 3)
   * - T12
     - A tail command is removed while ``pb1_deq_ready`` is low, and ready
       rises at the next edge. If the buffer's space flag or the decision
       counted the removal an edge late, the replacement would be decided late
       and that ready cycle lost. A charge returned after the E-CID's word had
       reached its bank would find no holder to add it to.
     - minor
     - Fixed. The buffer's space flag and the decision both count the removal
       at the next edge. Holders other than the current register count the
       command until its charge is back, and the write-back queue waits for
       the charge of a removed command as for an answer.
     - bench run one_busy and the seed sweep, as for B3

Changes after the review
------------------------

S6. The plan reviewed for the reopened freeze chose the background pass's
bank in the cycle of the visit, from the candidate at the head of the queue,
and held the pop when an overdue visit met the candidate's bank or parameter
memory. Run r27 placed that choice at -928 ps, because the pop then waited
for the choice. The pass now chooses each visit a cycle ahead from registers,
with the head of the cycle before standing in for the candidate it will
meet, and the pop only compares the registered visit with its head. The free bank is taken by
find-first from a rotating start among banks past 20 cycles, then among those
past 14, where the reviewed plan took the oldest by a tree of compares. The
earlier start keeps the pass ahead of the overdue rule although its guess of
the free ports is a cycle older. An overdue visit spares a follower, which
reads no memory, so it is never refused, and one_busy keeps every cycle. A
granted visit moves its pointer a cycle later, so the longest visit interval
grows from 42 to 44 cycles per word.

S3 and S1. The plan reviewed for the reopened freeze kept the active flags in
2,048 flops and the waiting flags in the leaf's freed half. The flops alone
take more area than the outline leaves at 54%, so the trial of run r32b kept
the leaf's bits 31:0 as the list of E-CIDs that the search may yield, with
waiting as a cleared bit, and added a 7-bit register per leaf word so that a
queue alone in its word costs no leaf write per frame. The waiting test moved
from the end of a turn to the bank write, after every answer, as the review
asked. The trial reached 1.000 commands per cycle in token_wakeup but 0.943
to 0.976 frames per cycle in one_frame, and placed at 57.3% utilization and
-244.0 ps, so both cases stay open.

Review of the S3 and S1 trial changes
-------------------------------------

The changed plan and interface of the trials of runs r52 (S1, waiting for
tokens) and r53 (S3, revocable clears, held commands and a predicted
candidate) were reviewed from the statement of work and those documents
alone, each against the frozen base and then together. Neither change is in
the frozen RTL. Rows V1 to V16 are open and must be fixed in the documents,
the RTL and the bench before either change lands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - S3 with one E-CID per leaf word at one offset (E-CID 32w + k): all 64
       E-CIDs fall in one state bank and half its words are idle, so the
       pass's overdue visits of idle words cost at least 64 slots in 5,898
       cycles (0.989 at best, about 0.97 as written). An enqueue after the
       word left the write-back queue adds a second bank write per frame.
     - critical
     - Hash the bank index as the parameter memory index is hashed, state the
       limit that remains, and bound the bank write load of one-frame queues.
     - open
   * - V2
     - S3, a held clear and an enqueue of the same E-CID in the buffer's pick
       cycle: one reading of the text lets the staged clear land after the
       set took it back, and a non-empty E-CID stays unsearchable.
     - major
     - State whether the pick cycle counts as draining and the order of a
       clear and a set from consecutive messages.
     - open
   * - V3
     - S3, a lone busy E-CID loses one or two cycles for each recently emptied
       E-CID whose held clear keeps it searchable; no stated exception covers
       it.
     - major
     - Mask held clears from the search's leaf reads, or state the exception
       with its number.
     - open
   * - V4
     - S3, the bounds on a held clear and on held commands disagree (32 and 40
       cycles), and a run of sets in other words can hold a due clear and all
       commands without limit.
     - major
     - Give old due clears priority over sets and state one derived bound.
     - open
   * - V5
     - S1 at rate fields of 8 and above for 64-byte frames: the test on tokens
       plus 1,024 ticks of refill leaves shaped E-CIDs in the search, and the
       unshaped E-CID falls to about 0.012 commands per cycle again.
     - major
     - Take out every E-CID short of tokens for its head length and state the
       wake delay.
     - open
   * - V6
     - S1, a visit that read an old bank copy wakes an E-CID that has emptied
       since, and its bit stays set.
     - major
     - Cancel the wake with the visit's write and never wake an E-CID that
       the pipeline holds.
     - open
   * - V7
     - S1, the 5,674-cycle wake bound leaves out the pass's wait for enqueue
       writes and its five-word write queue stalling its reads.
     - major
     - Bound that wait, recompute the visit interval and state the bound once.
     - open; the bench checks 5,674 cycles
   * - V8
     - S1 and S3 together: wakes and waiting clears write the leaf beside the
       activation buffer, so a wake during a held set can leave an emptied
       E-CID with its bit at 1.
     - major
     - Send every change of bits 31:0 through the buffer and define the bits
       once.
     - open
   * - V9
     - S1 and S3: the documents give no placement or timing figures.
     - major
     - Figures are in runs r52 and r53 (placed at 53.2% and -42.7 ps, and at
       53.5% and -23.2 ps); routing and sign-off were not run.
     - runs r52, r53
   * - V10
     - S1: 1 Mb/s cannot be set (one rate step is 9.77 Mb/s), and at rate 0
       the wake path is never exercised.
     - minor
     - Run token_wakeup at a rate that wakes, and document rate 0.
     - open
   * - V11
     - S1: a wake does not say that it raises the word's summary bit, without
       which a woken E-CID is never searched again.
     - major
     - State it in the plan and the interface.
     - open
   * - V12
     - S1: several rules are not checkable as written (the rate the test uses,
       the condition for the 5,802-cycle case).
     - minor
     - State them with their numbers.
     - open
   * - V13
     - S1: terms used without definition, and the pause-clear sentence wrong
       for a waiting E-CID.
     - minor
     - Define them and correct the sentence.
     - open
   * - V14
     - S3: a new reason for the enqueue port's ready to fall and the leaf
       port's drains at age ticks are not stated.
     - minor
     - State them in the slice port tables.
     - open
   * - V15
     - S1: a wake delay of up to 985 ticks can halve the rate of a
       small-burst E-CID.
     - minor
     - State the effect or wake earlier.
     - open
   * - V16
     - S1 and S3 rewrite the order-of-service exceptions differently.
     - minor
     - Merge them into one list.
     - open
