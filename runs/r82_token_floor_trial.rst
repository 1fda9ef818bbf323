Range check on every decision, a trial (r82)
=============================================

When an E-CID's answers report true lengths far above its charges, its tokens
and deficit can fall below -131,072, the low end of their 18 bits, and the
slice drops the rest of the charge. Bench runs token_overrun and
deficit_overrun (commit ac1527e) show it on the head's RTL, seed 0:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.111 ns
     - 1.0667 ns
     - Allowed
   * - token_overrun, bytes sent over earnings
     - 1.128
     - 1.129
     - 1.042, 1.044
   * - deficit_overrun, A's bytes over its quantum share
     - 1.108
     - 1.108
     - 1.0038

The trial, on a branch from commit d1dbbe7, changed only the decision
(``esch_decision.sv``). A command from the current register is sent only if
its tokens and deficit, with the correction waiting beside them, less the
charge, and the burst less the charge, are at least
-131,072 + 16,383 x (u + 1) with u commands without an answer; a candidate
issues straight from the prefetch queue only with at most 6 such commands,
which its own flags already bound; no command is sent while a refill lowers
the tokens to a burst below 98,304 bytes. A register that the check holds
ends its turn in the next cycle.

Three forms were tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Bench
     - Slice, placed at SS
   * - Flags formed a cycle ahead from sums with this cycle's correction, in
       the stay and advance decision
     - the sixteen earlier runs pass
     - -232.1 ps, TNS -380,877 ps (ingress message through the correction
       adders into the flags)
   * - Sums of the register's values, in the stay and advance decision
     - not run
     - -190.6 ps, TNS -342,765 ps (tokens through the check into the
       prefetch queue)
   * - Sums of the register's values, holding only the command
     - every run passes, token_overrun 1.017 / 0.993 and deficit_overrun
       1.000; ``make function`` fails on one_bank's figure, 0.986 against
       0.99 (head's RTL 1.000), and with the turn ended after a hold it reads
       0.987
     - -31.9 ps, TNS -16,296 ps; -41.3 ps after the tree; -133.2 ps at
       global route (head's RTL in run r81: -28.6, -45.6 and -97.3 ps)

In one_bank the check holds 85 commands at 7 commands without an answer,
all on the deficit: the deficit covers the charge but the waiting
correction leaves it a few hundred bytes below, so that 8 answers of
-16,383 could carry it under the range. The bound takes every answer still
to come at its worst, -16,383, because the slice keeps no charge of a
command without an answer. Each such hold costs a turn change, and in one
bank each turn change costs several cycles.

Not landed: the mend fails the one_bank goal, and its slice is 36 ps worse
at global route. A check that counts the charges of the commands without an
answer (at least 64 bytes each in one_bank) would pass those 85 cases; it
needs their sum to travel with the word between the holders, which was not
tried.
