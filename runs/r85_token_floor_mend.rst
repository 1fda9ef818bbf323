Tokens and deficit floor, a mend without a layout (r85)
=======================================================

When an E-CID's answers report true lengths far above their charges, its
tokens and deficit can fall below -131,072, the low end of their 18 bits,
and every adder of the slice saturates there and drops the rest of the
charge. The decision tests the values without the corrections still on
their way, up to eight of at least -16,382 bytes each, so after a charge
the exact value can reach -147,447. Run r82's range check bounded every
answer still owed at -16,383 and lowered one_bank to 0.986.

The mend, on branch ``tokens-floor`` (RTL commit bca0934, on commit
e0e4656), changes only the decision (``esch_decision.sv``, with the list
head's charge and true length taken from ``esch_ingress.sv``). A command
already leaves the tokens and deficit at 0 or above in the current
register, so only the corrections still owed can carry them lower. Two
holds keep them in range, each holding the command for a cycle without
ending the turn:

- answer hold: with 7 commands of the E-CID without an answer, this cycle's
  answer included, the pending correction and this cycle's answer must sum
  to at least -16,398 bytes, taken in 64-byte units from registers (at most
  140 bytes early). The pending deficit stands for the correction, since an
  enqueue, which clears the deficit, comes only when no command is
  outstanding.
- refill hold: a refill that lowers the tokens to a burst below 64 KiB is
  capped against the tokens at its launch, so the E-CID sends nothing from
  the cycle after the launch until the lowered tokens reach the decision. A
  burst of 64 KiB or more covers the twelve answers that can land on it.

The interface's rows for tokens and deficit then read "never below
-131,072, saturates at 131,071", and a held command is a third case in
which a lone E-CID can miss a cycle.

The bench on the branch nests token_overrun at the end of shaping and
deficit_overrun at the end of long_frames, so that sign-off runs both. Their
windows were shortened to keep the twelve runs within 40 s: token_overrun
earns 512 bytes a tick over about 40,000 cycles of whole bursts and
deficit_overrun counts two of its E-CID's bursts. Bench run lowered_hold,
also nested in shaping, lowers the burst of a lone E-CID sending 64-byte
frames and needs exactly one held run of at least 6 cycles below field 128
and none from 128 up.

.. list-table::
   :header-rows: 1

   * - Run, 1.111 and 1.0667 ns
     - Head's RTL (e0e4656)
     - Mend
     - Allowed
   * - token_overrun
     - fails the model's token check (a charge of 1 with -411 to -14,228
       tokens); 1.111 times the earnings without that stop
     - 1.000
     - 1.079 to 1.082
   * - deficit_overrun
     - 1.108 of the quantum share
     - 1.000
     - 1.019
   * - lowered_hold
     - no held run, fails
     - one run of 6 cycles at fields 4, 8, 64 and 127, none at 128 to 254
     - as stated
   * - one_bank
     - 1.000
     - 0.999 to 1.000
     - 0.99
   * - short_turns
     - 0.992 to 1.000
     - 0.991 to 0.998
     - 0.99

All twelve listed runs pass on the branch at both periods with seeds 0 to 2,
and ``signoff run --only lock,design,bench`` at the top passes (16 of 16
items). The twelve runs took 30.4 s together at 1.111 ns on a loaded
machine, where the head's bench took 31.8 s beside it. ``make function`` at
the top before lowered_hold caught 28 of 30 mutants and 14 of 20 in control
logic; the two new control survivors, 93 and 110, sit in the refill hold,
and lowered_hold catches both (28 of 30 and 16 of 20 with it).

Bench run refill_hold_probe (standalone) measures the refill hold in busy
traffic: one E-CID alone, or two backlogged, at rate 0xFFFF with frames of
64 to 96 bytes and answers 1 to 5 cycles late. Only a lone E-CID at burst
field 1, which its 512-byte bucket already holds to about 0.58 commands per
cycle, loses cycles to it: 0.005 to 0.012 commands per cycle at 1.111 ns
and at most 0.0004 at 1.0667 ns. Pairs lose the same cycles as on the
head's RTL, and bursts from field 2 up lose none.

The slice of the branch after placement and repair reads -12.2 ps, TNS
-451.5 ps at SS (head's RTL -28.6 ps, TNS -415.8 ps), 58,163 cells at
synthesis against 58,726, worst path ``u_search.u_queue.head[0]`` to
``u_writeback.g_entry[2].word[62]``, and no violating path runs through the
new logic. Variants that put the answer's exact correction into the sum,
matched the refill's stamp or took 32 or 128-byte units placed between
-19.3 and -63.9 ps with TNS of -1,161 to -28,274 ps and were not kept.

Not run: the tree, routing and sign-off of the branch's slice and top at
either revision, the coverage and mutant checks at the slice level, and an
overrun through a freshly lowered burst. The mend does not enter ``main``
until it has a finished layout, because the head's layout must carry its
RTL.
