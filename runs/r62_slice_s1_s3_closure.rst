Closing the bench of the joined waiting and activation buffer RTL (r62)
=======================================================================

Run r62 takes the slice RTL of run r60 (commit a74ae6b, branch head 1b20855)
with the bench and model of run r59, which were not changed, and fixes the
one_busy, one_frame and shaping failures in six commits: 95bc348 (prefetch
and decision), aab5f4e (parameter memory map), 10cff4a and fa35922 (waiting
for tokens), and 9a9b41b and ba9ff61 (prefetch). The last fixes an order of
service fault that the seed sweep found in one_bank. The one-bank layout of
one_bank was traced and stays open. The failures were traced with prints in copies of the
RTL and the bench kept outside the repository. One copy of the bench went on
after a failure and printed every one of them, so that the one_busy misses
per run could be counted. No synthesis or placement was run.

Short owners at the head of the prefetch
----------------------------------------

After commit a74ae6b one_busy still missed 19 to 49 cycles per run. A trace
at seed 0 and 1.111 ns (link 0) shows the pattern. E-CID 1802 (one frame, its
command in flight) reached the head of the prefetch queue as a prepared
owner, and its registered short flag was set in cycle 23344 of the trace, the
cycle in which the turn of the lone E-CID 1336 ended on its deficit. The
prefetch hands such a word to the write-back queue only while the current
E-CID stays, so the decision advanced into 1802 and issued nothing. In the
next cycle 1802's emptying answer retired it, but 1336's word, forwarded to
its copy in the queue by the advance, still needed its quantum and then a
refill, and 1336 issued again only in cycle 23347, three slots later. The
trace counts decision cycles, two ahead of the port that the bench checks,
and the first of the three slots is the one that the bench allows::

   BENCH FAIL cycle 23347: link 0: E-CID 1336 alone had no command in cycle 23347 with pb_deq_ready high, with 5 commands without an answer seen, packet count 7, deficit at least 0 and head 64, which two quanta of 256 cover
   BENCH FAIL cycle 23348: link 0: E-CID 1336 alone had no command in cycle 23348 with pb_deq_ready high, with 4 commands without an answer seen, packet count 7, deficit at least 0 and head 64, which two quanta of 256 cover

A short owner at the head is now kept from the decision (``next_short``),
which then neither advances into it nor retires its own word, and the
prefetch hands it to the write-back queue in that cycle whether the current
E-CID stays or not. The current E-CID's next copy, behind it, continues with
a self-advance one cycle later, so the emptied E-CID costs the one slot that
the bench allows. With this alone, the misses fell to 1 to 13 per run. The
rest came from the registered short flag, which any refill of the entry
clears for two cycles (seed 0 and 1.111 ns, link 2, E-CID 1495 in cycle
25028). The packet count test, a 4-bit compare of two entry registers that no
fold or refill changes, is therefore made on the entry in each cycle, and a
word held back for a refill or fold is handed over with the refilled or
folded word. Commit 95bc348 passes one_busy at all 20 points.

On commit 10cff4a one_busy at seed 3 and 1.0667 ns missed one cycle (link
3, cycle 23612): the answer that emptied E-CID 1063 arrived in the cycle in
which 1063's word was held at the head, and an answer blocked the hand-over
for a cycle. An answer that empties the E-CID leaves the word short, so
commit 9a9b41b hands the word over in that cycle with the answer's count,
and the write-back queue folds the answer's correction into the new entry as
it does for a word that leaves the current register with an answer. At seeds
10 to 39 (60 runs) commit aab5f4e missed one cycle in one run, which was not
traced, and commits 10cff4a and 9a9b41b missed none. Commit 9a9b41b passes
all 80 runs of seeds 0 to 39 without a miss.

The interface now lists the slot per E-CID emptied within 156 cycles among
the exceptions for a lone E-CID, which the bench already allowed.

Order of service in the seed sweep
----------------------------------

``make seeds`` on commit fa35922 passed 398 of 400 runs. one_bank failed at
seed 39 and 1.111 ns and at seed 44 and 1.0667 ns, in its first form::

   BENCH FAIL cycle 6624: link 0: E-CID 15 had three turns between two turns of E-CID 31

Traced on commit 10cff4a, which fails in the same cycle, E-CID 31 (packet
count 7) issued 7 commands in its turn from cycle 5963, and
its next prepared word, popped in cycle 5971, had all 7 without an answer.
The packet count test took it for short, and the word went to the write-back
queue in cycle 5972 while E-CID 15 stayed. E-CID 31 lost its place in the
round, and E-CID 15 had turns from cycles 5975, 5986 and 6616 before 31's
next turn in cycle 6622. The run at seed 39 fails the same way on commit
a74ae6b, where the registered test handed such a word over, and the test in
each cycle of commit 95bc348 added seed 44. A count of 7 is saturated and can
hide further frames, so commit ba9ff61 leaves it out of the packet count
test. Such a word waits for its answers, as before the waiting rule. Both
runs pass, and one_busy, whose one-frame E-CIDs have a count of 1, keeps
all 80 runs at seeds 0 to 39 without a miss.

Parameter memory map
--------------------

one_frame gave 0.961 at seed 0 and 1.0667 ns, on link 2 with a stepping
offset of a = 2 and c = 5. Counters in a copy of the slice showed that every
lost cycle in that window was a pop held by an overdue visit of the
background pass (33 to 43 in 1,000 cycles). Under the map e[1:0] xor e[5:4]
xor e[9:8], that layout reads parameter memory 1 for 12 of every 16
successive candidates, and a search over all a and c found layouts with 16
successive candidates in one memory. The pass then finds no free parameter
port for a bank whose pointer word is in that memory, the bank becomes
overdue, and the overdue visit meets the candidate's memory. The memory of
E-CID e is now e[1:0] xor {e[5], e[6]}. For every layout 32w + ((aw + c) mod
32) this reads no memory more than twice in 4 successive candidates, 4 times
in 8 and 8 times in 16, and each bank still has 32 E-CIDs in each memory.
Address and half-word select are unchanged (bits 10:3 and 2), so the map
stays one to one. Commit aab5f4e raises one_frame at that point to 0.998
(its offset window to 0.999), and its lowest value over seeds 0 to 9 and
both periods to 0.994.

Shaping and the wake-up
-----------------------

The shaping check allows the burst, 192 bytes and 8 ticks of earnings below
what the rate earns over about 2,700 ticks, which is about 8 bytes a wait
for the E-CID at rate field 2,621 with a burst of 512 bytes. From a cover of its 64-byte head its tokens
reach the burst in 22 ticks, about 126 cycles, where the pass's visit comes
up to 5,699 cycles later. A timed wake-up was designed first: a list of
waiting E-CIDs whose rate reaches the burst within the pass's interval,
visited by the pass every few ticks through its existing visit and wake path.
Four entries of 11 bits with their valid flags, a list pointer, a tick flag
and a flag through the pass's stages come to about 55 flops, and the budget
left 7 (see Flops), so it was not built.

Commit 10cff4a instead keeps such an E-CID in the search when it is close to
its head length. The write-back queue takes an E-CID out only when its rate
field r does not reach its burst from its head length within 1,024 ticks
(8r < burst - head) or does not reach its head length from its tokens
within 64 ticks (r < 2 (head - tokens)). Commit fa35922 adds a burst below
the head length to these cases, since such an E-CID never covers its head
and would otherwise be passed over for good. An E-CID that is taken out under
the first term earns less than its burst less its head length within the
wake-up bound of 989 ticks, and loses nothing. An E-CID that stays covers its
head within 64 ticks, is passed over until then as any short E-CID was
before the waiting rule, and loses nothing either. Only an E-CID that is fast
against its burst and more than r / 2 bytes short still waits and can lose,
at most 989 r / 128 - (burst - head) bytes a wait. In shaping this is the
E-CID at rate field 102, which lost up to 314 bytes of 2,106 earned, against
a tolerance of 710. The interface states both classes. The test compares
every entry's rate, burst, head length and tokens and registers the picked
entry's flag with the word, one flop.

.. list-table:: Bytes sent against bytes earned, link 1, commits a74ae6b and fa35922
   :header-rows: 1

   * - Rate field
     - Seed 0, 1.111 ns
     - Seed 0, 1.0667 ns
     - Seed 1, 1.111 ns
     - Seed 1, 1.0667 ns
   * - 341, commit a74ae6b
     - 3,008 of 7,038
     - 2,304 of 7,577
     - 3,072 of 7,100
     - 3,392 of 7,343
   * - 341, commit fa35922
     - 7,040 of 7,038
     - 7,616 of 7,620
     - 7,168 of 7,150
     - 7,296 of 7,343
   * - 2,621, commit fa35922
     - 54,080 of 54,099
     - 58,560 of 58,563
     - 54,976 of 54,959
     - 56,448 of 56,434
   * - 102, commit fa35922
     - 1,792 of 2,106
     - 2,176 of 2,279
     - 1,920 of 2,139
     - 2,240 of 2,197

token_wakeup keeps 1.000 commands per cycle at all 20 points, since its
shaped E-CIDs (rate fields 1 to 32, bursts of 512 bytes) are taken out as
before.

One bank
--------

The form of one_bank with one E-CID per leaf word in one bank gives 0.962 to
0.968 on commit a74ae6b and 0.967 to 0.968 on commit ba9ff61. In its window
every lost cycle is again a pop held by an overdue visit, one in about 31
cycles (seed 0 and 1.111 ns, 30 to 34 in 1,000 cycles on each link). Every
pop reads that bank, so the pass reaches it only by overdue visits, and its
pointer waits both at the 64 idle words and at active words that the
prefetch does not read within 26 cycles. Overdue visits of the idle words
alone, at the longest step that the visit interval allows, would cost 64
slots in 5,632 cycles, 0.989. Reaching 0.99 therefore needs a visit of the
bank that takes no read from the prefetch, and no such change was made.

Configuration runs and the model's bound
----------------------------------------

config at seed 1 and 1.0667 ns failed on every commit before 10cff4a, and
at seed 0 and 1.111 ns on commit aab5f4e, each time on a different E-CID,
as the changed timing moved the waits: E-CID 1647 of link 2 on commit
a74ae6b (run r60), E-CID 188 of link 0 on commit 95bc348, and E-CIDs 502 of
link 2 and 223 of link 3 on commit aab5f4e::

   BENCH FAIL cycle 9092: link 0 leaf word 5 reads 0000000000000008, expected 0000000010000000 under mask fffffffffffffff7
   BENCH FAIL cycle 10752: link 2 leaf word 15 reads 0000000000000000, expected 0000000000400000 under mask ffffffffffffffff
   BENCH FAIL cycle 8663: link 3 leaf word 6 reads 0000000000002000, expected 0000000080002000 under mask ffffffffffffffff

All three were traced. E-CID 188 of link 0 (write 0x925F6CB7 in cycle 6745),
502 of link 2 (writes 0x7DA1DEB7 and 0x877E66AF in cycles 6583 and 7511) and
223 of link 3 (write 0x4C0F709F in cycle 6915) held more tokens than the new
burst, so the slice's refills added nothing, and each spent its tokens down
to a wait. The model's lower bound kept rate 0xFFFF and burst 130,560 for
about 100 cycles (E-CID 188) to 1,200 cycles (E-CID 502) after the write and
ran ahead of the slice's tokens, for example 118,806 bytes against 112,072
for E-CID 188 in cycle 6840 and 108,008 against 85,473 for E-CID 502 in
cycle 7000. This is the model's bound of run r60, and the slice follows the
interface. From commit 10cff4a on, all four config runs pass, by timing
alone.

Bench
-----

The bench was built with Verilator from the file list of ``design.json`` and
the memory models, as ``tests/seeds/run.sh`` builds it. Each run was started
alone with ``+test``, ``+seed`` and ``+period_ns``, four at a time: the
twelve default runs at seeds 0 and 1 and both periods (48 runs), and
one_busy, one_frame, one_bank and token_wakeup at seeds 2 to 9 and both
periods (64 runs). The one_busy misses are counted with the copy of the bench
that goes on after a failure.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passed of 112
     - Failing runs
     - one_busy misses per run, seeds 0 to 9
     - one_frame, lowest
     - one_bank, lowest
     - token_wakeup, longest delay (cycles)
   * - a74ae6b
     - 87
     - one_busy (20), shaping (4), config (seed 1, 1.0667 ns)
     - 19 to 49
     - 0.962
     - 0.962
     - 3,727
   * - 95bc348
     - 107
     - shaping (4), config (seed 1, 1.0667 ns)
     - 0
     - 0.961
     - 0.964
     - 2,879
   * - aab5f4e
     - 106
     - shaping (4), config (seed 0, 1.111 ns and seed 1, 1.0667 ns)
     - 0
     - 0.994
     - 0.967
     - 2,943
   * - 10cff4a
     - 111
     - one_busy (seed 3, 1.0667 ns)
     - 0 to 1
     - 0.994
     - 0.967
     - 2,943
   * - 9a9b41b
     - 112
     - none
     - 0
     - 0.994
     - 0.967
     - 2,943
   * - fa35922
     - 112
     - none
     - 0
     - 0.994
     - 0.967
     - 2,943
   * - ba9ff61
     - 112
     - none
     - 0
     - 0.994
     - 0.967
     - 2,943

On commit 95bc348 the stepping offset moved from a = 12 to a = 2 at seed 2
and 1.111 ns, which gave 0.981 there. token_wakeup gives 1.000 commands per
cycle at all 20 points on every commit. Commit fa35922 gives the verdicts
and figures of commit 9a9b41b in every one of the 112 runs, and commit
ba9ff61 changes only one_bank figures by 0.001. one_busy at seeds 10 to 39
passes without a miss on both. The figures at seeds 0 and 1 on commit
ba9ff61:

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Seed 0, 1.111 ns
     - Seed 0, 1.0667 ns
     - Seed 1, 1.111 ns
     - Seed 1, 1.0667 ns
   * - one_frame, ``frames_per_cycle``
     - 1.000
     - 0.998
     - 0.999
     - 0.999
   * - one_bank, ``one_bank_decisions_per_cycle``
     - 0.967
     - 0.968
     - 0.967
     - 0.967
   * - token_wakeup, longest delay (cycles)
     - 2,270
     - 2,390
     - 1,657
     - 1,757

``make seeds`` (``tests/seeds/run.sh`` at 3 jobs: one_busy, one_frame,
one_bank and token_wakeup at seeds 1 to 50 and both periods) passes 400 of
400 runs on commit ba9ff61. The lowest figures over the sweep are 0.994 for
one_frame and 0.967 for one_bank (highest 0.969), and token_wakeup gives
1.000 with a longest delay of 3,720 cycles.

``signoff run signoff/esch_slice.toml --only design,bench -j 4`` passes
both checks on commits 9a9b41b (bench in 187 s), fa35922 (181 s) and
ba9ff61, each with its own output folder. On commit ba9ff61::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 191 s
   figures: bench_decisions_per_cycle=0.999 ... bench_frames_per_cycle=1 bench_one_bank_spread_frames_per_cycle=0.967 bench_one_bank_decisions_per_cycle=0.967 bench_pause_bound_cycles=4 bench_token_wakeup_commands_per_cycle=1 bench_wakeup_delay_cycles=2270

``signoff run signoff/esch_slice.toml --only coverage -j 4`` passes on
commit 9a9b41b, the first on which every bench run passes (201 s), and on
commit ba9ff61 with 99.9% of lines and 99.1% of branches::

   PASS  coverage     4 of 4 items passed, 195 s

``signoff run signoff/esch.toml --only design,bench -j 4`` on commit ba9ff61
passes design (14 of 14) and bench (16 of 16, 185 s) at the top, with the
figures of the slice's run.

The four-state run (``make fourstate``) passes on commits 10cff4a, fa35922
and ba9ff61 with its one note on configuration read data::

   FOURSTATE PASS after 2687 edges, 8 commands, 1 notes on data

Flops and paths
---------------

The slice was elaborated with Yosys's slang front end, flattened and counted
in flop bits after ``opt -full`` and ``opt_dff -sat``, as in run r57, with
the six clock gate latches left out. Commits 95bc348 and aab5f4e give 5,373
bits as before, and commits 10cff4a, 9a9b41b, fa35922 and ba9ff61 give 5,374
(the write-back queue's registered flag of the taken-out test). By the method of
run r57 this is about 4,794 scan flops, 6 below the 4,800 of 8 chains of
600.

These paths were added or changed, none into the decision's 18-bit compare:

- the head's short flag, from queue registers and a 4-bit compare of the
  packet count with the commands without an answer, into ``next_valid`` and
  the retire term of the decision,
- the hand-over of a short owner, now without the decision's stay flag, and
  with an emptying answer's count (a 3-bit zero test) beside the existing
  answer compare, into the queue shift,
- the saturated count's 3-bit test beside it,
- the handed-over word, taken after the queue's fold and refill adders
  (18 bits), into the write-back queue's entry registers,
- the parameter memory select, two 2-input XORs in place of two 3-input ones,
- the taken-out test in each write-back entry, a 20-bit sum and a 19-bit
  difference with their compares, through the pick's select into one flop.

Not run
-------

Synthesis, placement and timing were not run, so none of these paths is
measured. Mutants and the fault cases were not run. The one-bank
layout of one_bank (0.967 to 0.969), the loss of a fast E-CID that falls
more than r / 2 bytes short, and the model's token bound after a parameter
write stay open.
