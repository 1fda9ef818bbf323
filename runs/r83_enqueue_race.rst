Enqueue that meets a fetch of its E-CID's word (r83)
====================================================

An enqueue sets the head length of its E-CID, and the next command must be
charged that length. When the enqueue lands in the cycle in which the
prefetch reads the E-CID's word from its bank, the prefetch merges it into
the word that the bank returns. A copy of the head's RTL whose merge kept the
bank's old head length, with the count and deficit still set from the
enqueue, passed all twelve listed runs at 1.111 ns with seed 0 and failed
only core_reset at 1.0667 ns. Every listed run that refills one-frame queues
within a few cycles used fixed 64-byte frames, so the old and the new head
were equal.

Bench run enqueue_race now ends search_race. Eight E-CIDs on each link, at
full rate and burst and quantum field 23, keep one frame each of 64 to
1,518 bytes, and a new frame arrives 1 to 8 cycles after each command, for
4,000 cycles before the drain. Its check is the bench's existing one on
each command's charge. On the copy with the old head kept (seed 0)::

    BENCH FAIL cycle 13221: link 3: E-CID 227 charged 952, not a head length known before the offer in cycle 13221 (last 102)
    BENCH FAIL cycle 13205: link 1: E-CID 355 charged 1391, not a head length known before the offer in cycle 13205 (last 1194)

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Seeds
     - 1.111 ns
     - 1.0667 ns
   * - head (commit 291a7f9)
     - twelve listed runs
     - 0, 1, 2
     - pass
     - pass
   * - head
     - enqueue_race alone
     - 0 to 4
     - pass
     - pass
   * - old head length kept
     - search_race
     - 0, 1, 2
     - fail
     - fail
   * - old head length kept
     - enqueue_race alone
     - 0 to 4
     - fail
     - fail

The runs used Verilator builds of the bench outside sign-off. Search_race
took 1.2 s instead of 1.1 s, and the twelve runs 32.2 s together at
1.111 ns, one at a time, seed 0.

``.ci/run`` on a clean clone of commit cecd9f1 passed in 1,403 s. Its
``signoff run --only lock,design,bench,coverage,mutants`` read, at the top,
lines 99.9% and branches 99.9%, mutants 28 of 30 and 16 of 20 in control
logic (survivors 1, 12, 96, 100, 104, 108), and at the slice lines 99.9%
and branches 99.8%, mutants 26 of 30 and 18 of 20 (survivors 0, 9, 12, 25,
98, 109), the same counts as runs r80 and r81. The mutant draw does not
include the fault above, so these counts do not measure the new run.
