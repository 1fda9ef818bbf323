Fixes to the joined waiting and activation buffer RTL (r60)
===========================================================

Run r60 takes the slice RTL of run r57 (commit 95e7a7e) with the revised
bench and model of run r59, and fixes two of the faults that the revised
bench found and lowers the misses of a third. The commits are 7e89025 and
90cd939 (plan), 09312da (search), b5fce6b and a74ae6b (prefetch). The
failures were traced with prints in copies of the RTL and the bench kept
outside the repository. The copy of the bench went on after a
failure and printed every one of them, so that a miss count per run could be
compared. No synthesis or placement was run.

Held clears and the search
--------------------------

one_busy failed at every seed and period. With one backlogged E-CID (553 at
seed 0 and 1.111 ns) beside an E-CID with one frame (1108), the search
yields 1108 in every round while its command is in flight, and the candidate
queue (4 entries), the extract and capture stages held up to three copies of
1108 when its emptying answer arrived. The mask of held clears covers only
words captured after the clear has entered the activation buffer, so each
of these copies reached the prefetch, and each cost the backlogged E-CID
two cycles at the end of its turn::

   BENCH FAIL cycle 23815: link 0: E-CID 553 alone had no command in cycle 23815 with pb_deq_ready high, with 5 commands without an answer seen, packet count 7, deficit at least 0 and head 64, which two quanta of 256 cover

A clear that enters the buffer now drops its E-CID from the read, capture
and extract stages and from the candidate queue, in the cycle of its entry,
as a leaf write drops a cleared bit. The clears of the staged write are
masked with the held ones, since an entry leaves the buffer when the staged
write is loaded and before the leaf is written. The drop compares the
registered clear of the ingress with four queue entries and three stage
words, and adds no flop.

The run still fails. The miss count per run (every failing cycle of the lone
E-CID check) falls by about half with this fix, and by four fifths more with
the prefetch's fix below (commit a74ae6b):

.. list-table::
   :header-rows: 1

   * - one_busy misses
     - Seed 0, 1.111 ns
     - Seed 0, 1.0667 ns
     - Seed 1, 1.111 ns
     - Seed 1, 1.0667 ns
   * - commit 95e7a7e
     - 174
     - 222
     - 211
     - 199
   * - commit b5fce6b
     - 121
     - 101
     - 107
     - 82
   * - commit a74ae6b
     - 25
     - 19
     - 28
     - 27

Most of the misses left after the search's fix had a second cause, in the
prefetch. At seed 0 and 1.111 ns its queue (5 entries) held copies of the
backlogged E-CID 601 and of the one-frame E-CID 682 in turn. A prepared
owner that cannot begin its turn (682 with its one command in flight) was
handed to the write-back queue only when no later copy of its E-CID existed,
and the search kept yielding 682, so the owner stayed. When 682 emptied, the
decision advanced into it (cycle 23833), and the full queue then needed two
more cycles to bring the next word of 601 (popped in cycle 23834, ready in
23836). Each emptied E-CID thus cost the lone E-CID three cycles, where the
plan allows one. The owner is now handed over whatever copies follow it, and
these become strays, as behind any owner that leaves for the write-back
queue. The compare of each queue entry with the later copies is removed.

The misses that remain come from a copy popped within about three cycles of
the end of the lone E-CID's turn. At seed 0 and 1.111 ns, E-CID 1802 (one
frame) was popped in cycle 23342, three cycles after its only command was
decided, reached the prefetch queue as the turn of 1336 ended, and the
decision advanced into it in cycle 23345 before its registered short flag
could hand it over. Its emptying answer followed, and E-CID 1336 lost the
commands of cycles 23347 and 23348, one more than the bench allows. Keeping such a
copy out of the decision needs the prefetch's short test a cycle earlier or a
decision that passes over a prepared word whose commands without an answer
have reached its packet count. Neither was tried.

Parameter writes and the burst
------------------------------

config failed at seed 1 and 1.0667 ns. E-CID 223 of link 3 had 130,560
bytes of tokens when a parameter write lowered its burst to 57,344 bytes and
its rate to 0x4C0F (cycle 6917). In the next cycle its word was in stage S2
of the prefetch, and S3 capped the refilled tokens at the new burst (56,902
when it entered the current register in cycle 6920), because its headroom
was taken from the old burst. The E-CID then ran out of tokens 12 kB early,
waited from cycle 10118, and the leaf read found its bit at 0 while the
model's lower bound of its tokens was 12,116 bytes::

   BENCH FAIL cycle 10996: link 3 leaf word 6 reads 0000000000002000, expected 0000000080002000 under mask ffffffffffffffff

S3 now takes the headroom from the parameters after any write that meets S2,
the same parameters that give the cap, so a refill never lowers tokens that
stand above a new burst. The interface already states this rule. The
decision's refill and the background pass take the headroom and the cap from
one register each and were not changed.

The same run now stops later, on E-CID 1647 of link 2::

   BENCH FAIL cycle 10740: link 2 leaf word 51 reads 0000000000000200, expected 0000000000008000 under mask fffffffffffffdff

A parameter write of 0x7C2A83A6 (burst 67,072 bytes, rate 0x7C2A) reached
the slice in cycle 6578, while 1647 was the current E-CID with 130,084
bytes of tokens. From then on the slice's refills found the tokens above the
new burst and added nothing (headroom -60,250 in cycle 6589), as the
interface requires, and the E-CID spent its tokens down to a wait in cycle
8338. The model's lower bound kept rate 0xFFFF and burst 130,560 for 1647
until about cycle 7440, because during a parameter write and until a turn
starts after its answer it takes the larger rate and burst of the old and
new words. It went on crediting 512 bytes a tick and still gave at least
60,491 bytes when the slice's tokens ran out. The slice is taken to be right
here (see Bench and documents).

Bench
-----

The bench was built with Verilator from the file list of ``design.json`` and
the memory models, as ``tests/seeds/run.sh`` builds it. Each run was started
alone with ``+test``, ``+seed`` and ``+period_ns``, four at a time: the
twelve default runs at seeds 0 and 1 and both periods (48 runs), and
one_busy, one_frame, one_bank and token_wakeup at seeds 2 to 9 and both
periods (64 runs). Commit 95e7a7e (the merge of this branch, 0332503) and
commits b5fce6b and a74ae6b all pass 87 of the 112 runs, with the same
verdicts: one_busy fails at all 20 points, shaping at all 4, config at seed
1 and 1.0667 ns.

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Commit
     - Seed 0, 1.111 ns
     - Seed 0, 1.0667 ns
     - Seed 1, 1.111 ns
     - Seed 1, 1.0667 ns
   * - one_frame, ``frames_per_cycle``
     - 95e7a7e
     - 0.998
     - 0.961
     - 1.000
     - 0.991
   * -
     - a74ae6b
     - 0.999
     - 0.962
     - 1.000
     - 1.000
   * - one_bank, ``one_bank_decisions_per_cycle``
     - 95e7a7e
     - 0.966
     - 0.967
     - 0.967
     - 0.967
   * -
     - a74ae6b
     - 0.966
     - 0.967
     - 0.966
     - 0.967
   * - token_wakeup, commands per cycle and longest delay (cycles)
     - 95e7a7e
     - 1.000, 2,391
     - 1.000, 3,699
     - 1.000, 2,566
     - 1.000, 3,476
   * -
     - a74ae6b
     - 1.000, 2,419
     - 1.000, 3,495
     - 1.000, 2,447
     - 1.000, 3,232
   * - config
     - 95e7a7e
     - pass
     - pass
     - pass
     - FAIL (E-CID 223)
   * -
     - a74ae6b
     - pass
     - pass
     - pass
     - FAIL (E-CID 1647)

At seeds 2 to 9, one_frame gives 0.997 to 1.000 on commit a74ae6b against
0.984 to 1.000 on commit 95e7a7e (seed 2 and 1.111 ns, stepping offset
a = 2). The new form of one_bank gives 0.962 to 0.968, against 0.965 to
0.968. token_wakeup gives 1.000 commands per cycle at all 20 points on both
commits, with delays up to 3,727 cycles on commit a74ae6b and 3,699 on
commit 95e7a7e. The stepping offset with a = 2 at seed 0 and 1.0667 ns
stays at 0.962 and one_bank's one-bank layout at about 0.966, so
``frames_per_cycle`` and ``one_bank_decisions_per_cycle`` still miss 0.99.
Neither was traced in this run.

``signoff run signoff/esch_slice.toml --only design,bench -j 4`` was run on
commits b5fce6b (175 s) and a74ae6b (170 s), each with its own output
folder. Both pass the design check and fail the bench check on one_busy and
shaping alone. On commit a74ae6b::

   PASS  design       14 of 14 items passed, 6 s
   FAIL  bench        13 of 15 items passed, 170 s
   figures: ... bench_frames_per_cycle=0.999 bench_one_bank_spread_frames_per_cycle=0.966 bench_one_bank_decisions_per_cycle=0.966 ... bench_token_wakeup_commands_per_cycle=1

Coverage and mutants were not run, since they need every bench run to pass.

Bench and documents
-------------------

Three checks of the bench differ from the interface specification. The
shaping run's rate check allows the burst and 192 bytes below what the rate
earns, while the interface (Waiting for tokens) lets a waiting E-CID lose
what its rate earns above its burst for up to the wake-up bound, which for
rate field 341 and a small burst is about 2,600 bytes a wait. The check is
kept, so the design must wake such E-CIDs earlier. The lone E-CID check of
one_busy allows one slot for each E-CID that emptied within 156 cycles, as
the plan (Activation buffer) states, and the interface lists no such
exception to its order of service. The model's lower bound of the tokens
takes the larger rate and burst of the old and new parameter words while a
write is in flight and until a turn starts after its answer. A lower bound
needs the smaller of the two, since the interface lets the write take effect
at any time up to the next turn, and a refill never raises tokens above the
new burst. For an E-CID served in unbroken turns the larger values also
stayed for about 860 cycles (E-CID 1647 in config at seed 1 and 1.0667 ns),
which is what stops that run on commit a74ae6b.

Flops
-----

The slice was elaborated with Yosys's slang front end, flattened and
counted in flop bits after ``opt -full`` and ``opt_dff -sat``, as in run r57,
with the six clock gate latches left out. Commits 95e7a7e, b5fce6b and
a74ae6b all give 5,373 flop bits, so the estimate of about 4,793 scan flops
of run r57 holds, 7 below the 4,800 of 8 chains of 600.

The four-state run (``make fourstate``) passes on the RTL of commit a74ae6b with the
same one note on configuration read data as before::

   FOURSTATE PASS after 2687 edges, 8 commands, 1 notes on data

Not run
-------

Synthesis, placement and timing were not run, so the paths that the clear's
drop adds to the candidate queue and the search stages, and the parameter
compare ahead of the S3 headroom, are not measured. The hand-over of dead
owners with strays behind them is covered by the 112 bench runs alone.
Coverage, mutants, ``make seeds`` and the fault cases were not run. The
remaining one_busy misses, the shaping loss of small bursts, the stepping
offset a = 2 of one_frame and the one-bank layout of one_bank stay open, and
the second config failure waits on the model's bound.
