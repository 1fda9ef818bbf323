Waiting for tokens and the activation buffer together (r57)
===========================================================

Run r57 is the bench of the slice RTL that joins the trials of runs r52
(waiting for tokens, review case S1) and r53 (activation buffer, review case
S3) and fixes the faults of design review rows V1 to V16 (plan, sections
Leaf updates, Background pass and Waiting for tokens). The RTL is that of
commit 95e7a7e, with the bench of the main line and the reference model
changed only in its waiting rule (no refill ahead) and its wake-up bound
(5,699 cycles). No synthesis or placement was run.

Cause and fix
-------------

Joined as they stood, the two trials passed all 48 default runs, but the
review found the plainest one-frame layout (E-CID 32w + k) in one state bank,
clears and sets of the leaf bit racing between the buffer and the direct
writes of the pass, and an S1 test that left E-CIDs at rate fields of 8 and
above in the search. The bank index is now hashed from the word bits, which
brings every layout 32w + ((aw + c) mod 32) to four E-CIDs a bank. The first
hash tried, E-CID bits 8:5, left link 3 of one_frame (offset 7w mod 32) with
half its E-CIDs in one bank and 0.977 frames per cycle.

Taking out every short E-CID at every rate showed two faults of the trial's
pipeline, traced with prints in copies of the RTL kept outside the
repository. A lone E-CID that left the current register for its bank kept
being yielded, and every new pop followed a stray copy, so its word never
reached the decision again (long_frames stopped with 12 frames queued on
link 3). A pop behind strays now takes the word once the word is in its
bank. In token_wakeup, with two E-CIDs left in the search, the clear of one
shaped E-CID was refused at every write because its next copy was at the
head of the queue (246 refusals at seed 0), and the link fell to 0.973 to
0.980. The clear now holds the pop of the head in its cycle. A test of the
word's stamp age was tried and dropped, because a passed-over word kept a
stamp up to 13 ticks old.

The seed sweep then stopped one_busy at seed 9 and 1.111 ns: link 1 not
drained, with E-CID 1732 (rate field 0x0800) asleep for 9,800 cycles. A
visit in the cycle of its clear found it short and covered, but gave up the
wake because a stray copy of the E-CID was still in the prefetch, and wrote
the refilled tokens. Every later visit found the tokens above the head length
and woke nothing. The holder probe now counts only copies that hold the word
(commit 598108f). Commit 95e7a7e then took the clear's compare with the
buffer's entries a cycle ahead, so that the hold of the head's pop depends on
registers and one E-CID compare.

Bench
-----

The bench was built with Verilator from the file list of ``design.json`` and
the memory models, as ``tests/seeds/run.sh`` builds it, and the twelve
default runs were started at seeds 0 and 1 and periods 1.111 and 1.0667 ns,
three at a time. 43 of 48 runs pass, with the same figures on commits
013dc01, 598108f and 95e7a7e.

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Seed 0, 1.111 ns
     - Seed 0, 1.0667 ns
     - Seed 1, 1.111 ns
     - Seed 1, 1.0667 ns
   * - one_frame, links 0 to 3
     - 0.998 1.000 1.000 1.000
     - 0.998 1.000 0.999 1.000
     - 1.000 1.000 1.000 1.000
     - 1.000 1.000 1.000 1.000
   * - one_bank, lowest link
     - 0.996
     - 0.999
     - 0.998
     - 0.998
   * - token_wakeup, commands per cycle
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - workload and one_busy
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - shaping
     - FAIL
     - FAIL
     - FAIL
     - FAIL
   * - config
     - pass
     - FAIL
     - pass
     - pass

One_frame carries one E-CID per leaf word on links 0 and 3, all 32 of one
word on link 1 and two per word on link 2. Against the trials alone (run r53:
one_frame 0.999 to 1.000, run r52: token_wakeup 1.000), both rates hold.

``make seeds`` (``tests/seeds/run.sh`` at 3 jobs, one_busy and one_frame at
seeds 1 to 50 and both periods) passes 200 of 200 runs on commits 598108f
and 95e7a7e.
The lowest one_frame rates are 0.996 (link 0), 1.000 (link 1), 0.996 (link
2) and 1.000 (link 3), and one_busy gives 1.000 throughout. On commit 013dc01
the same sweep passed 199 of 200, the miss being the seed 9 case above.

Shaping fails at all four points on the rate check of link 1::

   BENCH FAIL cycle 22106: link 1: E-CID 1658 with rate field 2621 sent 3264 bytes in 2852 ticks, expected 58399
   BENCH FAIL cycle 20216: link 1: E-CID 298 with rate field 341 sent 2944 bytes in 2642 ticks, expected 7038

The check allows the burst and 192 bytes below what the rate earns. An E-CID
that waits for tokens loses what it earns above its burst until the next
visit wakes it, which the interface now states, so the check does not hold
for these small-burst E-CIDs. Config fails at seed 0 and 1.0667 ns on a leaf
read of E-CID 91 on link 1 (rate field 0xBE15), which the slice took out
with 74 tokens against a head length of 353 from a word refilled 2 ticks
before, while the model's lower bound on its tokens already covered the head
length::

   BENCH FAIL cycle 8250: link 1 leaf word 2 reads 0000000000000000, expected 0000000008000000 under mask ffffffffffffffff

The sign-off runs, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Command (``signoff run ... -j 3``)
     - Commit
     - Result
   * - ``esch_slice.toml --only design,bench``
     - 95e7a7e
     - design 14 of 14, bench 14 of 15 (shaping fails), token_wakeup 1 with a
       longest wake-up delay of 1,447 cycles, one_bank 0.996
   * - ``esch.toml --only design,bench``
     - 95e7a7e
     - design 14 of 14, bench 15 of 16 (shaping fails), the same figures
   * - ``esch_slice.toml --only coverage,mutants``
     - 013dc01
     - both ERROR, since run test=shaping does not pass with no mutant on
   * - ``esch.toml --only coverage,mutants``
     - 013dc01
     - both ERROR for the same reason

Coverage and the mutant bar therefore stay unmeasured until the shaping run
passes. ``python3 scripts/bench_figures.py --out`` on the top's bench output
of commit 95e7a7e fails on three lines, the shaping run having stopped
before its pass-through figure and the pending list still holding both rates
that the bench now meets::

   FAIL run.test=one_frame.log: frames_per_cycle 0.998 meets 0.99, so the row frames_per_cycle must leave signoff/pending
   FAIL run.test=token_wakeup.log: token_wakeup_commands_per_cycle 1.000 meets 0.99, so the row search_tokens_wakeup must leave signoff/pending

The pending list was left as it stands.

Flops
-----

The slice was elaborated with Yosys's slang front end, flattened and
counted in flop bits after ``opt -full`` and ``opt_dff -sat``, macro models
included. The count reads 584 above the scan flops that synthesis gave for
the frozen RTL (run r32a) and 580 above those of runs r52b and r53b.

.. list-table::
   :header-rows: 1

   * - RTL
     - Flop bits counted
     - Scan flops
   * - frozen (d0aea77)
     - 5,348
     - 4,764 (run r32a)
   * - trial S1 (s13-s1)
     - 5,371
     - 4,792 (run r52b)
   * - trial S3 (s13-s3)
     - 5,378
     - 4,798 (run r53b)
   * - both trials joined
     - 5,401
     - about 4,821, over 8 chains of 600
   * - this run (95e7a7e)
     - 5,373
     - about 4,793

The buffer's 15th entry, its pick pointer in 4 bits instead of 16 and the
pass's visit time kept as two step flags pay for the new flops. The margin
to 4,800 is about 7 flops and rests on the estimate.

Not run
-------

Synthesis, placement and timing were not run, so the paths added to the
leaf write, the pop hold and the bank compares are not measured. Gate
simulation and CI were not run, nor any bench case for rows
V2, V3, V4, V6, V8, V12 and V16.

The four-state run (``make fourstate``) passes on commit 95e7a7e with the
same one note on configuration read data as the frozen RTL.
``tests/cases/bench_s1_faults.sh`` was run on commit 598108f at 3 threads. The fault
that never wakes still stops token_wakeup on the wake-up bound::

   wake_never: BENCH FAIL cycle 34759: link 3: E-CID 953 had no command 6216 cycles after its tokens covered its head length

The fault that refills the current register only every 16 ticks no longer
stops one_busy, so the case fails: its lone shaped E-CID now may wait
whenever its tokens fall below its head length, and the model excuses the
cycles that the fault costs.
