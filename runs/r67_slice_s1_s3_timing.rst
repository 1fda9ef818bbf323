Timing of the joined S1 and S3 RTL at placement (r67)
=====================================================

Run r67 takes the joined waiting and activation buffer RTL through the
slice's own flow, from synthesis to detailed placement and its timing report
(``make build/esch_slice/reports/place_timing.rpt``), on five states of the
RTL. The start is commit 9a9b41b, the RTL of run r62 less its last two fixes.
Steps 1 and 2 (commits 0e5eb70 and 5248b15) register the wide compares and
matches. Step 3 (commit b94ff10) merges the last fixes of run r62 (commits
ba9ff61 and fa35922). The first four were placed at 3 threads, and step 3 was
placed again at 4 threads (NUM_CORES=4), which gives the figures that count.
The start does not fit the scan chains (4,807 flops against 8 chains of 600),
so it was placed with the limit raised to 700 in a copy of the settings
outside the repository, as in run r66. Every later state was placed with the
flow as it is. The failing endpoints were grouped by the register names at
both ends with the script of run r66.

At the start the placed slice failed by -113.4 ps with 2,804 endpoints under
-20 ps, against the plan's -55 ps at placement. Run r66 read -170.8 ps and
3,567 endpoints on the older commit 1b20855, and the same groups come first in
both.

Causes and fixes
----------------

The wake's check against the activation buffer. A wake of the background
pass is written only for an E-CID that has no entry in the activation buffer
and is not in its staged write. The E-CID at the head of the pass's write
queue (``u_restamp.fifo_ecid``) was compared with the 15 entries and the
staged word in the cycle of the write, and the result chose the leaf port,
gated the pass's bank write and fed the drops of every search stage, of the
candidate queue and of the buffer's own drain. This was the largest group at
the start (892 endpoints, -113.4 ps) and in run r66 (1,298 endpoints,
-170.8 ps). The compare is now made a cycle ahead for the first two words of
the write queue and registered. It stands for the entries of the next cycle:
those that stay, those that drain into the staged write, a staged write that
is not taken, and the set and clear entering at that edge. A head that stays,
or moves up from the second word, finds its compare ready. A word pushed into
an empty head has none, and its wake waits one cycle, which adds a cycle only
to a write with at most one write ahead of it, so the wake-up bound of 5,699
cycles holds. A single registered compare of the head alone would have cost
every wake write a cycle and lengthened that bound.

The pass's wake test. The refill's earnings were compared with the head
length less the tokens at the multiplier's output, which loaded the product
(-93.4 ps at the start, -156.3 ps in run r66). The tokens plus the registered
earnings are now compared with the head length in the next stage, where the
refilled tokens are formed. A wake needs a burst at least as large as the
head length, so the cap cannot undo it.

The candidate queue's head and the hashed banks. The head's E-CID was read
from the queue through its pointer, and the bank and parameter memory of the
candidate, of the configuration request (``u_config.aux_ecid``) and of the
pass's visit were hashed from their E-CIDs inside the arbitration of the read
ports, the state banks and the parameter memories. The head
(``u_search.u_queue.head``, 801 endpoints, -90.2 ps) and the request (507
endpoints, -89.6 ps) followed the wake check at the start. The queue now keeps
the head's E-CID, bank and memory in registers of their own, loaded from the
next head, the request keeps its bank and memory beside its index, and the
pass registers the chosen bank and memory with the visit. Every compare of
the arbitration is then between registers. Step 1 kept only the head's E-CID
and hashed its bank from it, which left the pass's choice at -64.7 ps.

The answer's E-CID. Every holder compared the answer's E-CID, which the
message's valid bit and the list's occupied flag selected between the list
head and the withdrawn command (``u_ingress.message_valid``, 1,000 endpoints
in run r66). The E-CID and the validity are now registered at the edge that
accepts the message, from the list head after that edge's pop, or from the
command that the list takes at it, and from the head of the withdrawn
commands. Step 1 also registered the correction, which put a subtraction
behind the ``pb_enq_data`` input (55% of the period outside the slice) and
failed by -105.5 ps. Step 2 forms the correction in the answer's cycle again,
from the list head and the registered true length, with the select taken
from the registered answer flag.

The decision's parameter write matches. A parameter write was compared with
the current and the next E-CID in the decision's cycle and chose the
parameters whose quantum feeds every sum of the stay and advance flags
(``u_config.aux_ecid`` to ``u_decision.self_ok``, -170.8 ps in run r66). The
write's E-CID holds from its grant until the copies are refreshed, so the
matches are registered a cycle ahead, as those of answers and enqueues
already were, and the quantum of the written parameters is formed beside the
select.

Smaller causes. The write-back queue found its first free entry and its next
write by a chain over its 10 entries, and its room for a dropped word by a
count, which fed the prefetch's drop. Both find-firsts now work in log steps,
and the room is registered from three free entries in the cycle before,
since at most one entry is taken in a cycle. The refill offer of waiting words
was selected between the prefetch's and the write-back queue's offer by the
prefetch's age test, so the two now offer in alternate cycles, each of its
own entries in turn.

The design plan states each of these rules in its sections on the scheduling
pipeline, the queue manager contract, the refill, the background pass and
waiting for tokens, with the hazard that each extra stage opens.

.. code-block:: text

   start   wns max -113.44   tns max -136755.25   Design area 15873 um^2 56% utilization.
   step 1  wns max -105.47   tns max -1014.56     Design area 15717 um^2 56% utilization.
   step 2  wns max -33.41    tns max -593.80      Design area 15555 um^2 55% utilization.
   step 3  wns max -17.19    tns max -1332.50     Design area 15526 um^2 55% utilization.
   step 3, 4 threads  wns max -17.19    tns max -1332.50     Design area 15526 um^2 55% utilization.

After step 2 the only endpoints under -20 ps were three of the decision's
flags (``u_decision.current_parameters`` to ``u_decision.double_ok``,
-33.4 ps), and after step 3 none was left. Step 3 at 4 threads gives the same
report as at 3 threads, line for line.

Scan flops
----------

Each register added was paid for by one removed. The counts are from the RTL,
and their sum matches the scan stage's count.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
   * - wake check of the two front words (head checked, head moved, two
       buffer compares, two staged-write compares)
     - +6
   * - head length carried to the pass's wake test
     - +14
   * - head E-CID of the candidate queue
     - +11
   * - answer E-CID, validity and sets flag, answer flag in place of the
       message's flag bit
     - +13
   * - bank and memory of the pass's visit and of the configuration request
     - +12
   * - decision's parameter write matches, write-back room, offer phase
     - +4
   * - configuration keeps the half of a parameter word that a write keeps,
       not the merged 64 bits
     - -32
   * - leaf word of a configuration read taken from the macro's output, a
       cycle earlier, not from a copy in the search
     - -65
   * - swift test on the write-back queue's write register (rate and burst
       kept there) in place of one test in each of its 10 entries
     - +23
   * - pass's write queue keeps a 5-bit age in ticks in place of the 11-bit
       stamp, for 5 words
     - -30
   * - total
     - -44

::

   scan: 4763 flops replaced, 2 reset synchronizer flops left plain

That is 44 below the start and 37 below the 4,800 that the 8 chains hold.

Area
----

The placed area fell by 347 um2 from the start. Synthesis gives
100 um2 of it (14,424.3 to 14,324.0 um2 with the macros), and the rest is
repair buffers, which shrank with the failing paths. It is still
564 um2 above the frozen RTL. The cells of step 3 at 3 threads:

.. list-table::
   :header-rows: 1

   * - Cells (um2)
     - Start
     - Step 3
   * - timing repair buffers
     - 1,293.0
     - 1,062.4
   * - inverters
     - 323.2
     - 294.9
   * - sequential cells
     - 1,753.5
     - 1,737.5
   * - multi-input combinational cells
     - 4,909.0
     - 4,837.4
   * - with taps and macros
     - 15,872.9
     - 15,526.0

A synthesis of step 3 by hierarchy (Yosys and ABC in area mode with the RVT
cells, outside the flow) gives where the logic is: the write-back queue
1,235 um2, the prefetch 1,113 (with 201 in its three holder updates and 110
in its refill), the state banks' selects 677, the activation buffer 510, the
background pass 476, the decision 462, the ingress 268 and the search 261.
The state banks' selects, the write-back queue's 10 whole-word entries and the
activation buffer's 15 entries with their compares are the design itself,
and no register of this run can remove them.

Bench
-----

The 12 default runs at seed 0 and both periods, built with Verilator from
each state:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - Failed
   * - step 1 (0e5eb70)
     - 24 of 24
     -
   * - step 2 (5248b15)
     - 24 of 24
     -
   * - step 3 (b94ff10)
     - 23 of 24
     - shaping at 1.111 ns
   * - commit 5207f36 (the RTL of run r62 with the revised bench), for comparison
     - 23 of 24
     - shaping at 1.111 ns

Step 3 carries the revised bench of runs r62 and r63, with which shaping at
seed 0 and 1.111 ns fails on commit 5207f36 alone with the same line::

   BENCH FAIL cycle 21520: link 1: idle E-CID 132 reads 130560 tokens, above the bound 118131

The seeds script (``tests/seeds/run.sh``, one_busy, one_frame, one_bank and
token_wakeup at seeds 1 to 50 and both periods) passes 397 of 400 runs on
step 3. The three failures are one_busy at seed 12 and 1.0667 ns, which fails
on 5207f36 too (``link 3: E-CID 698 charged 1083 with at most 522 tokens``),
and one_busy at seed 8 and 1.0667 ns and at seed 40 and 1.111 ns (``E-CID 1200
alone had no command in cycle 25091``, a lone E-CID's missed slot), which pass
on 5207f36. One_busy at seeds 51 to 130 and both periods fails 8 of 160 runs
on step 3 and 7 of 160 on 5207f36, all on the token bound of link 3 except
one lone E-CID miss on 5207f36 (seed 94, 1.0667 ns). The lone E-CID's miss is
therefore in the RTL of both and its seeds move with the scheduling, as a
change of a configuration read's latency alone shows: with the leaf word
copied again in the search, seed 8 passes and seed 40 fails at another cycle
(27109). Spot checks at other seeds passed: 80 runs at seeds 1 to 5 of
one_busy, one_frame, token_wakeup, shaping, config, answers, pause and
search_race on step 2 before its change of the correction, 24 runs at seeds
1 to 3 of answers, pause, one_busy and shaping on step 2, and 36 runs at
seeds 1 to 3 of one_bank, token_wakeup, config, core_reset, one_frame and
one_busy on step 3.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (run r50)
     - Run r66 (1b20855)
     - Start (9a9b41b)
     - Step 3 (b94ff10), 4 threads
   * - Detailed placement, WNS (ps)
     - -22.3
     - -170.8
     - -113.4
     - -17.2
   * - Detailed placement, TNS (ps)
     -
     -
     - -136,755
     - -1,333
   * - Endpoints under -20 ps
     - 2
     - 3,567
     - 2,804
     - 0
   * - Scan flops
     - 4,764
     - 4,806
     - 4,807
     - 4,763
   * - Synthesis, area with macros (um2)
     - 13,786.6
     - 14,241.8
     - 14,424.3
     - 14,324.0
   * - Detailed placement, area with macros (um2)
     - 14,962 (53%)
     - 15,607 (55%)
     - 15,873 (56%)
     - 15,526 (55%)

Not run
-------

The clock tree, routing, extraction and sign-off were not run on this RTL,
nor the Rev B period at placement. The paths were read at the slow corner
with ideal clocks and placement parasitics only. The sign-off checks
(``signoff run``) were not run, and neither were the bench's coverage and
mutants. Utilization stays a listed miss among the open cases of the design
plan.
