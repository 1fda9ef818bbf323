Token lower bound after a parameter write (r63)
===============================================

Run r63 corrects the reference model's lower bound of an E-CID's tokens
while a parameter write is in flight, which stopped config at seed 1 and
1.0667 ns on E-CID 1647 of link 2 (run r60). The bench was run on the slice
RTL of commit a74ae6b, as in run r60. The changes are in commits 1dbb40b,
5c1af2c and eaad9dd (model and bench) and 9d162f0 (fault cases). No RTL was
changed.

Cause
-----

The model kept one token bound per E-CID, an upper bound, and took the lower
bound from it less the refill that a decision may not have seen. From the
cycle in which a parameter write was queued until a turn started after its
answer, the upper bound refilled with the larger rate and burst of the old
and new words. The interface specification (Scheduling and Slice tables)
lets the slice use the new word at any time up to the E-CID's next turn, and
a refill never raises tokens above the burst. An E-CID whose tokens stand
above a lowered burst can therefore earn nothing from the moment the write
arrives, and the lower bound credited earnings that the slice need not
make.

In config at seed 1 and 1.0667 ns the write 0x7C2A83A6 (rate 0x7C2A, burst
67,072 bytes) met E-CID 1647 in cycle 6578 with 130,084 bytes of tokens. A
second write (rate 0x7DFF, burst 125,440 bytes) followed, and the upper
bound kept rate 0xFFFF until about cycle 7440. At the slice's last command
before its wait (cycle 8328), the lower bound was 60,103 bytes, so the leaf
bit that read 0 in cycle 10740 was expected to be 1::

   BENCH FAIL cycle 10740: link 2 leaf word 51 reads 0000000000000200, expected 0000000000008000 under mask fffffffffffffdff

The slice is right here.

Fix
---

The model now keeps a second track, the lower bound, which takes the same
charges, answers and refill order as the upper bound. From the cycle in
which the write's last word is transferred on ``cfg_in`` until a turn starts
after the answer, the lower bound refills with the smaller rate and burst of
the old and new words and the upper bound with the larger, and both use the
written word after that. A refill of either track adds nothing to tokens at
or above its burst and never lowers them. A write no longer lifts the upper
bound to the new burst, which had let an E-CID spend a full burst right
after any write.

The first form of the fix took the smaller values from the cycle in which
the write was queued. config keeps writes queued for hundreds of cycles, in
which the slice must still use the old word. For E-CID 223 of link 3 at
seed 1 and 1.0667 ns the lower bound fell about 7 kB below the upper bound
before the write reached the slice. The
RTL of commit 95e7a7e, whose prefetch drops tokens above a lowered burst to
the burst, then passed config at that point. With the window starting at
the transfer, it fails again (see Fault cases). The upper bound, the mirror
case, was right to take the larger values, and now also takes them from the
transfer, since the slice cannot refill with a word it has not received.

With the fix, the lower bound of E-CID 1647 at cycle 8328 is 264 bytes, and
the run passes::

   run config: 18190 cycles, commands 11397 10084 10377 10284, withdrawals 0, accesses in the first ready cycle 0, configuration answers 1200, pass-through checks 18125, exact token checks 0
   BENCH PASS

Results
-------

The twelve default runs were run at seeds 0 and 1 and both periods (48
runs, three at a time) with the bench of commit 1b20855 and with that of
this run, each built with Verilator as ``tests/seeds/run.sh`` builds it. Only
config at seed 1 and 1.0667 ns changes verdict. The failure lines and
``FIGURE`` lines of the other 47 runs are the same in both. The 48 runs were
repeated after each of the three model commits, with the same result.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 0, 1.111 ns
     - Seed 0, 1.0667 ns
     - Seed 1, 1.111 ns
     - Seed 1, 1.0667 ns
   * - workload, one_frame, one_bank, long_frames, search_race, pause,
       answers, core_reset, token_wakeup
     - pass
     - pass
     - pass
     - pass
   * - one_busy
     - FAIL
     - FAIL
     - FAIL
     - FAIL
   * - shaping
     - FAIL
     - FAIL
     - FAIL
     - FAIL
   * - config, before
     - pass
     - pass
     - pass
     - FAIL (E-CID 1647)
   * - config, after
     - pass
     - pass
     - pass
     - pass

one_busy fails on the lone E-CID check at every point (at seed 0 and
1.111 ns, ``link 0: E-CID 1336 alone had no command in cycle 23347``), and
shaping on the rates of small bursts (at seed 0 and 1.111 ns, ``link 1:
E-CID 298 with rate field 341 sent 3008 bytes in 2642 ticks, expected
7038``), as in run r60.

Fault cases
-----------

``tests/cases/bench_revised_faults.sh`` gains two faults, and its runs may now
name a seed and a period. All seven cases were run with the bench of commit
5c1af2c and again with that of commit eaad9dd, with the same lines:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - slice RTL of commit 2493cf3 (bank from E-CID bits 3:0)
     - one_frame, through ``scripts/bench_figures.py``
     - ``frames_per_cycle 0.966, below 0.99, and no row frames_per_cycle``
   * - slice RTL of commit 2493cf3
     - one_busy
     - ``link 0: E-CID 573 alone had no command in cycle 21811``
   * - the write of rate 0xFFFF and burst 1 reaches the slice with rate 0
     - token_wakeup
     - ``link 1: E-CID 282 had no command 6219 cycles after its tokens
       covered its head length``
   * - ``time_now`` halved at the slice's port
     - token_wakeup
     - ``link 1: E-CID 1705 had no command 6216 cycles after its tokens
       covered its head length``
   * - bit 0 of every leaf read set
     - one_frame
     - ``link 0 leaf word 0 reads 0000000000000001, expected
       0000000000000000``
   * - a parameter write never lowers the rate or burst that the slice
       refills with, and parameter reads return the written word (new)
     - config
     - ``link 0: E-CID 1941 charged 80 with at most -119 tokens`` (cycle
       7684)
   * - slice RTL of commit 95e7a7e, whose prefetch drops tokens above a
       lowered burst to the burst (new)
     - config at seed 1 and 1.0667 ns
     - ``link 3 leaf word 6 reads 0000000000002000, expected
       0000000080002000`` (cycle 10996, E-CID 223)

The other cases run at seed 0 and 1.111 ns. Every case stops on the check
named, and the script exits with status 0. The first new fault is caught by
the upper bound, which follows the written word once a turn has started
after the answer, while the slice goes on earning at the old rate. It stops
config at seeds 0 to 3 and both periods, each time on the same check. The
second is caught by the lower bound, which keeps the tokens that the slice
dropped. The wrapped faults give the same lines as in run r59, except that
the delay of E-CID 282 is 6,219 cycles against 6,216. The bench of commit
1b20855 also gives 6,219 cycles on the RTL of commit a74ae6b, so the
difference comes from the RTL, which was that of commits 013dc01 and
598108f in run r59.

Seeds script
------------

``tests/seeds/run.sh`` runs the runs named in ``RUNS`` over ``SEEDS``
seeds (50 unless set) at 1.111 ns and 1.0667 ns, outside CI. With
``RUNS="one_busy one_frame" SEEDS=2`` it gave:

::

   seed   one_busy/1.111     one_busy/1.0667    one_frame/1.111    one_frame/1.0667
   1      FAIL               FAIL               PASS               PASS
   2      FAIL               FAIL               PASS               PASS
   4 of 8 runs pass, logs in .../build/tb/seeds/logs

The script builds the bench itself, exits with status 1 because one_busy
fails, and needs no change. ``make seeds`` runs it with its default runs,
one_busy, one_frame, one_bank and token_wakeup.

Sign-off's bench check
----------------------

``signoff run signoff/esch_slice.toml --only design,bench -j 3`` with its own
output folder, on the bench of commit eaad9dd, passes the design check and
fails the bench check on one_busy and shaping alone, with the figures of run
r60::

   PASS  design       14 of 14 items passed, 7 s
   FAIL  bench        13 of 15 items passed, 184 s
   figures: ... bench_frames_per_cycle=0.999 bench_one_bank_spread_frames_per_cycle=0.966 bench_one_bank_decisions_per_cycle=0.966 ... bench_token_wakeup_commands_per_cycle=1 bench_wakeup_delay_cycles=2419

Not run
-------

The 50-seed sweep, coverage, mutants and the four-state run were not run.

Three points stay open in the model. While an active E-CID waits, the lower
bound keeps the smaller rate of an unsettled write until the E-CID's next
turn, so for a write that raises the rate the model finds the cover later
than the slice may. token_wakeup checks the write to E-CIDs at rate 0 with
its own estimate from the write's answer. The lower track applies refills in
the upper bound's order and allows for a cap met before a charge only
through the charges still outstanding, as the lower bound did before, and no
other order was searched for a lower value. The bench's idle-token check
accepts tokens above a lowered burst that drop to the burst, while both
token tracks keep them, and the interface does not say which holds.
