Bench for the top's surviving mutants and the one_bank miss (r36)
=================================================================

Run r36 is ``signoff run --only lock,design,bench,coverage,mutants -j 3`` at
both levels on the RTL of this revision, which is unchanged. Run r36a used the
bench of commit 7884a22 at the top and found the survivors. Runs r36b (top,
``make function``) and r36c (slice, ``make function-slice``), both with
``FUNCTION_THREADS=3``, used the bench of commit 08f711c.

The one_bank miss
-----------------

Bench run one_bank failed at seed 2 with a period of 1.0667 ns::

   BENCH FAIL cycle 12608: link 1: E-CID 371 is active, free and backlogged but had no command for 6001 cycles

E-CID 371 of link 1 has a quantum of 1,600 bytes (field 24) and a queue of
IMIX frames. Its first turn, at cycle 6,589, issued 14 commands charged with
the head lengths then known, 1,412 bytes in all, while the answers reported
6,391 bytes (frames of 1,504 and 1,517 bytes among them, charged 64). The
deficit was then 1,600 - 6,391 = -4,791 bytes, so the E-CID needed four
more turns before its deficit covered a head length again. Its 63 neighbours
in the bank took 1,400 to 1,550 cycles a round, and in a copy of the bench
with the bound lifted the E-CID had its next command at cycle 12,756, in the
fourth round.
The interface bounds the turns of other E-CIDs only between turns of an
E-CID whose deficit covers its head length, so the design was right and the
bench's fixed bound of 6,000 cycles was wrong. At 1.111 ns the same seed
takes another course, and it passed.

The bench now multiplies the bound by the most turns that the E-CID can
need, taken from the reference model's lower bound of its deficit (the
quanta that its commands prove, less the bytes answered). The check still
fails on mutants 1 and 4 of the top's draw, which starve an E-CID, with at
most one turn needed::

   BENCH FAIL cycle 25280: link 1: E-CID 84 is active, free and backlogged but had no command for 12056 cycles, with at most 1 turns needed to restore its deficit

one_bank passes at seeds 1 to 40 at both periods (80 runs, 0.994 to 0.999
decisions per cycle), and the figure of the default seed stays at 0.997.

Surviving mutants
-----------------

Two checks were added to bench run one_bank. Its first part holds the deep
64-byte E-CIDs of links 0 and 3 to the interface's bound on the order of
service (no other E-CID gets more than two turns between two turns of one).
Two new rounds follow, in which every backlogged E-CID of a link sits in one
state bank and one parameter memory, with one command per turn, so that the
prefetch pops at nearly every edge and the background pass reaches the other
words of the bank by overdue visits alone. The second round takes the bank
numbered 15 less the first, so that each bank select bit is met at both
values. Eight other words of each bank are read during the traffic, and
their last refill time must lie within the interface's 1,024 ticks.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - r36a
     - r36b
   * - 9
     - bit 0 of the pass's bank compare in the pop hold, stuck at 0 (slice 1)
     - survived
     - caught by one_bank: ``link 1: idle E-CID 1513 was last refilled about
       1385 ticks before the read``
   * - 11
     - bit 1 of the candidate queue's tail inverted (slice 0)
     - survived
     - caught by one_bank: ``link 0: E-CID 40 had three turns between two
       turns of E-CID 72``
   * - 0, 5, 6, 12
     - see below
     - survived
     - survived

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Run
   * - top, before
     - 24 of 30
     - 14 of 20
     - r36a
   * - top, after
     - 26 of 30
     - 14 of 20
     - r36b
   * - slice, before
     - 26 of 30
     - 16 of 20
     - README (bench before r36)
   * - slice, after
     - 26 of 30
     - 16 of 20
     - r36c

Both bars now pass at the top. Its mutant check still fails, only because
the pending row esch:mutants has nothing left under it::

   FAIL  mutants      2 of 3 items passed, 1730 s
           fail pending/*: nothing fails under the pending row esch:mutants: remove the row

Four survivors cannot be observed under a rule that the interface or the
plan states:

- 0 (``!pick_valid`` stuck at 1 in the activation buffer's ``pick_load``, slice
  3). In a cycle where a pause write holds the staged leaf write, the buffer
  picks its next word again instead of keeping the pick. Every E-CID keeps one
  entry with its newest update and all entries of a word are written
  together, so the leaf receives the same words, and only the order in which
  updates of different words land moves by a few cycles. The interface leaves
  leaf reads free in order against updates in flight and the order of service
  free, and states no latency from an enqueue to the first command.
- 5 (bit 0 of the command buffer's registered answer count inverted, slice
  2). A count of 1 read as 0 keeps a waiting command whose charge the answer
  of the cycle before made stale, so it is offered with a charge one answer
  old. The interface sets no bound for an answer to reach a decision, and the
  bench accepts a head length known up to 16 cycles before the offer. A count
  of 0 read as 1 removes a waiting command after an emptying answer, which
  costs a slot after a re-enqueue, for which no latency is stated either.
- 6 (reset value of ``visit_urgent`` in ``esch_restamp.sv`` stuck at 1, slice
  2). The value lasts until the first edge after the release, while
  ``visit_valid``, reset in the same cycles, stays low through the
  initialization sweep, and the urgent flag is used only together with it.
  No output can change, but the prover did not decide the mutant within its
  time.
- 12 (``withdrawn_kept == 3`` inverted for entry 3 of the withdrawn list,
  slice 1). Entry 3 takes a wrong charge only when four withdrawn charges are
  pending at once. A pause port takes one message in 8 cycles, a pause
  withdraws at most the two commands of the buffer, and ``pb_enq_ready``
  stays low until the list is empty, so at most three are pending at once.

The six survivors of the control draw (95, 97, 101, 103, 106 and 108) were
not examined, as that bar passes.

Times and what was not run
--------------------------

``make function`` took 28 min 54 s (mutants 1,730 s, against a whole run
of 32 min 47 s and 1,964 s in r36a) and ``make function-slice`` 17 min
10 s (mutants 1,027 s), one after the other at three
threads, with other runs on the machine. The top's run stopped at its
mutant check, so the bench figure check was run by hand on its logs and
passes (pause 4 cycles, pass-through 2 cycles, frames_per_cycle and
search_tokens_wakeup open as listed). The bench's twelve runs take about
24 s together (one_bank 3.8 s, against 1.2 s before). ``make seeds`` passes
200 of 200 runs with the new bound. Gate simulation, the four-state run and
CI were not run.
