Bench for the joined waiting and activation buffer rules (r59)
================================================================

Run r59 brings the bench and the reference model to the slice rules of commit
2493cf3, which joins waiting for tokens and the activation buffer in the
design plan and the interface specification and fixes rows V1 to V16 of the
design review. The bench was written from the two documents and the review,
with no reading of the slice RTL beyond its port list. It was then run on
the slice RTL of commit 2493cf3 (the merged trials, before the fixes) and on
that of branch ``s14-rtl`` at commits 013dc01, 598108f and 95e7a7e, each
copied into a separate work tree with the bench files of this run laid over
it. The bench changes are in commits 47233cb to ec69ea2.

Changes to the bench and the model
----------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Before
     - After
   * - State bank of E-CID e, wherever a run loads one bank (one_bank,
       long_frames, pause, config)
     - e[3:0]
     - e[3:0] xor the hash of bits 10:5 (``bank_of``), and the bank's E-CID
       in state word w is ``bank_member(bank, w)``
   * - May an E-CID wait for tokens
     - while tokens plus 1,024 ticks of refill may fall short of the head
       length
     - while it is active and its tokens may be below its head length, at
       any rate, counted afresh from each enqueue
   * - Wake-up bound
     - 5,674 cycles
     - 5,699 cycles from the later of the cover and the take-out
   * - Leaf bit 31:0 of an emptied E-CID
     - reads 0 once the E-CID has been quiet for 64 cycles
     - reads 0 from 156 cycles after the emptying answer
   * - Exceptions to the lone E-CID rule
     - commands without an answer at the packet count, a short deficit,
       tokens short
     - also waiting for tokens, more than five enqueues and emptying answers
       of other E-CIDs within the last 157 cycles, and one slot for each
       E-CID that emptied within the last 156 cycles
   * - Rate 0
     - not used in token_wakeup
     - two E-CIDs on each of links 1 to 3 must have no command at rate 0,
       and after a write of rate 0xFFFF must be served within the wake-up
       bound of the write's answer

The one slot per emptied E-CID comes from the plan (section Activation
buffer): an E-CID whose word was read before its clear entered the buffer can
still be yielded once, and the prefetch drops it at the cost of one slot. The
interface does not list this case among the exceptions. The bench allows the
plan's one slot and no more.

New forms of the runs that the statement of work names:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Figure
   * - one_frame
     - a second window with one E-CID per leaf word at one offset, 32w + k,
       on links 0, 1 and 3 (links 0 and 1 at offsets k and k xor 16), and
       at an offset that steps by a random amount a, 32w + ((aw + c) mod 32),
       on link 2
     - ``one_frame_offset_frames_per_cycle``, and ``frames_per_cycle`` is
       the lower of the two windows
   * - one_bank
     - one E-CID per leaf word, all in one state bank, one 64-byte frame each
       (the plan's open case), after the existing forms, which now choose
       their E-CIDs by the hash
     - ``one_bank_spread_frames_per_cycle``, and
       ``one_bank_decisions_per_cycle`` is the lower of the two windows
   * - one_busy
     - one backlogged E-CID per link (quantum 256 bytes) beside 12 E-CIDs
       that get one 64-byte frame every 100 to 300 cycles, four together
       one time in five, checked in every cycle in which it is the only
       active E-CID, for 6,000 cycles
     - none
   * - token_wakeup
     - the run lasts until 10,240 ticks after the sweep, so the 2,047
       shaped E-CIDs of link 0 (rate field 1, the rate step of 9.77 Mb/s)
       cover at 8,192 ticks and each must be served within the bound, with
       2 x (2,046 + 24) cycles more for the turns of the other E-CIDs
       after the take-back
     - ``wakeup_delay_cycles`` over all links

The final leaf reads of one_frame now wait 164 cycles after the drain, so
that every clear has left the activation buffer. ``tests/seeds/run.sh`` also
runs one_bank and token_wakeup, and takes other runs from ``RUNS``. The
twelve default runs took 27.7 s one after another at seed 0 and 1.111 ns on
the RTL of commit 013dc01 (one_busy and shaping stop at their failures),
against 22.6 s for the bench before this run on the RTL of commit 2493cf3.
token_wakeup alone takes about 6 s.

Fault cases
-----------

``tests/cases/bench_revised_faults.sh`` builds the bench on faulty copies of
the RTL and runs the run that must fail. Three of the faults wrap the slice
in a module of the same ports, so that they need no knowledge of its inside.
It was run in the work trees of commits 013dc01 and 598108f with this run's
bench, and gave the same lines in both:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Result
   * - slice RTL of commit 2493cf3 (bank from E-CID bits 3:0)
     - one_frame at one offset, through ``scripts/bench_figures.py`` with
       no pending rows
     - ``frames_per_cycle 0.966, below 0.99, and no row frames_per_cycle``
   * - slice RTL of commit 2493cf3
     - one_busy beside E-CIDs that empty
     - ``link 0: E-CID 573 alone had no command in cycle 21811``
   * - the write of rate 0xFFFF and burst 1 reaches the slice with rate 0
     - token_wakeup, E-CIDs at rate 0
     - ``link 1: E-CID 282 had no command 6216 cycles after its tokens
       covered its head length``
   * - ``time_now`` halved at the slice's port
     - token_wakeup, wake-up bound
     - ``link 1: E-CID 1705 had no command 6216 cycles after its tokens
       covered its head length``
   * - bit 0 of every leaf read set
     - one_frame, leaf reads with the 156-cycle hold
     - ``link 0 leaf word 0 reads 0000000000000001, expected
       0000000000000000``

All five stop as they must (exit status 0). The two older cases of
``tests/cases/bench_s1_faults.sh``, run the same way, also stop their runs,
but only one still shows its check. A background pass that never wakes stops
token_wakeup on the wake-up bound (``link 3: E-CID 1104 had no command 6216
cycles after its tokens covered its head length``). A current register that
refills only every 16 ticks stops one_busy in its new form (``link 0: E-CID
574 alone had no command in cycle 23927``), which fails on the unfaulted RTL
as well. The lone shaped E-CID of one_busy, which this fault used to stop,
may now wait for tokens whenever its tokens fall below its head length, so
its every-cycle check is excused for most of its phase.

The hash that one_bank now uses has no fault case of its own: on the RTL of commit 2493cf3 the E-CIDs that
share a hashed bank are spread over all banks, and the run meets its rate.

Results on the RTL of commit 013dc01
------------------------------------

Each run was started alone from one bench binary with ``+test``, ``+seed``
and ``+period_ns``. Seeds 0 and 1 cover the twelve default runs at 1.111 ns
and 1.0667 ns (48 runs), and seeds 2 to 9 cover one_frame, one_bank, one_busy
and token_wakeup at both periods (64 runs). The last change to the model (an
enqueue ends any earlier waiting window, since an E-CID that empties was not
waiting) came after the seed sweep. The 48 runs of seeds 0 and 1 on this
commit and the 24 of seed 0 on commit 2493cf3 were run again with it and gave
the same verdicts and figures.

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Seed 0, 1.111 ns
     - Seed 0, 1.0667 ns
     - Seed 1, 1.111 ns
     - Seed 1, 1.0667 ns
   * - one_frame, first window (lowest link)
     - 0.998
     - 0.998
     - 1.000
     - 1.000
   * - one_frame, one offset (links 0, 1, 3) and stepping offset (link 2)
     - 1.000, 0.998 (a = 1)
     - 1.000, 0.961 (a = 2)
     - 1.000, 1.000 (a = 12)
     - 1.000, 0.991 (a = 30)
   * - one_bank, existing forms
     - 0.999
     - 1.000
     - 0.999
     - 0.998
   * - one_bank, one E-CID per leaf word in one bank
     - 0.966
     - 0.967
     - 0.967
     - 0.967
   * - token_wakeup, commands per cycle on link 0
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - token_wakeup, longest delay after the cover (cycles)
     - 2,391
     - 3,699
     - 2,566
     - 3,476
   * - one_busy
     - fails
     - fails
     - fails
     - fails

At seeds 2 to 9, one_frame gives 0.984 to 1.000 (0.984 at seed 2 and
1.111 ns, again the stepping offset with a = 2), one_bank's new form 0.965 to
0.968 at every point, and token_wakeup 1.000 with delays up to 3,570 cycles,
except at seed 8 and 1.111 ns. one_busy fails at all 16 points.

These default runs fail on this RTL:

- one_busy at every seed and both periods, in its new form. After another
  E-CID empties, the backlogged E-CID loses two cycles at each end of its
  four-command turn for about 30 cycles, with two updates of other E-CIDs in
  the last 157 cycles (seed 0, 1.111 ns: commands of E-CID 553 at
  23810 to 23813, 23816 to 23819, ... 23840, after the emptying answer of
  E-CID 1108 in cycle 23813)::

     BENCH FAIL cycle 23815: link 0: E-CID 553 alone had no command in cycle 23815 with pb_deq_ready high, with 5 commands without an answer seen, packet count 7, deficit at least 0 and head 64, which two quanta of 256 cover

  The pattern matches an emptied E-CID that is still yielded while its clear
  is held, which the plan rules out by masking held clears from the search.
  At seed 9 and 1.111 ns the run stops earlier, in the drain after its
  shaped phase: E-CID 1732 of link 1 (rate field 0x0800, 12 frames queued,
  no answers owed) had its last command in cycle 16694 and none by cycle
  26500.
- token_wakeup at seed 8 and 1.111 ns: E-CID 506 of link 1, one of the
  E-CIDs given rate 0xFFFF and a 512-byte burst after rate 0, had its last
  command in cycle 49107 and none in the next 6,216 cycles::

     BENCH FAIL cycle 55329: link 1: E-CID 506 had no command 6216 cycles after its tokens covered its head length

  Both this and the one_busy drain show an E-CID that waits for tokens and
  is not taken back within 5,699 cycles.
- config at seed 1 and 1.0667 ns: E-CID 223 of link 3, at rate 0xFFFF with
  more than 17 kB of tokens by the model's bound, had its last command in
  cycle 10113, and its leaf bit reads 0 in cycle 10996::

     BENCH FAIL cycle 10996: link 3 leaf word 6 reads 0000000000002000, expected 0000000080002000 under mask ffffffffffffffff

  The same run passes on the RTL of commit 2493cf3.
- shaping at seeds 0 and 1 and both periods, on the rates of E-CIDs with
  small bursts, the loss that the plan lists among its open cases::

     BENCH FAIL cycle 20216: link 1: E-CID 298 with rate field 341 sent 2944 bytes in 2642 ticks, expected 7038

The rates that ``scripts/bench_figures.py`` holds to 0.99 are therefore
missed by ``one_bank_decisions_per_cycle`` (0.965 to 0.968, the plan's open
case of one bank with half its words idle) and by ``frames_per_cycle`` at two
of 20 points (0.961 and 0.984, both with a stepping offset of a = 2). The
bank hash spreads that layout four E-CIDs to a bank, as the plan states, but
its parameter memories are uneven (24, 24, 8 and 8 E-CIDs at c = 5), which
may be the cause. ``token_wakeup_commands_per_cycle`` meets the rate at every
point.

Results on the RTL of commit 598108f
------------------------------------

Commit 598108f changes only the prefetch: the wake's holder probe counts
only copies that hold the word. With the final bench, the 48 runs of seeds 0 and 1
give the same verdicts and figures as on commit 013dc01. At seeds 2 to 9,
token_wakeup now passes at every point, seed 8 at 1.111 ns included (longest
delay 2,729 cycles, and 3,570 cycles over all 16 points), and one_busy at
seed 9 and 1.111 ns drains and stops on the lone E-CID check instead, as at
the other 15 points. one_frame gives 0.984 to 1.000 and one_bank's new form
0.965 to 0.968, as before. The one_busy, config and shaping failures of
commit 013dc01 therefore remain.

Commit 95e7a7e, the last RTL commit of branch ``s14-rtl`` at the time of
this run, moves the clear for waiting's compare with the activation buffer a
cycle ahead. On it, the 48 runs of seeds 0 and 1 and the 64 runs of seeds 2
to 9 give the same verdicts and figures as on commit 598108f.

Results on the RTL of commit 2493cf3
------------------------------------

The twelve runs at seed 0 and both periods give the expected misses of the
rules that the fixes changed: one_frame at one offset 0.966 and 0.967 (its
first window 0.999), and one_busy stops in its new form. one_bank gives
0.998 and its new form 0.999 to 1.000, since the hashed layout spreads over
the banks of this RTL. The other nine runs pass, token_wakeup at 1.000 with
longest delays of 2,193 cycles (1.111 ns) and 2,447 cycles (1.0667 ns).

Sign-off's bench check
----------------------

``signoff run signoff/esch_slice.toml --only design,bench -j 3`` in the work
tree of commit 013dc01 with this run's bench (170 s) passes the design check
and fails the bench check on one_busy and shaping, as above::

   FAIL  bench        13 of 15 items passed, 170 s
   figures: ... bench_frames_per_cycle=0.998 bench_one_bank_spread_frames_per_cycle=0.966 bench_one_bank_decisions_per_cycle=0.966 ... bench_token_wakeup_commands_per_cycle=1 bench_wakeup_delay_cycles=2391

``scripts/bench_figures.py`` on that output, with the pending list of that
tree, asks for a row ``one_bank_decisions_per_cycle`` (0.966) and for the
removal of the rows ``frames_per_cycle`` (0.998) and
``search_tokens_wakeup`` (1.000). It also fails the two stopped runs for
their missing pass-through figure.

Not run
-------

Coverage, mutants, the four-state run and the seed sweep beyond seed 9 were
not run. The cause of the one_busy, token_wakeup and config failures on the
RTL of commit 013dc01 was not traced inside the slice.
