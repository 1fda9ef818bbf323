Make signoff on the head's RTL (r79)
====================================

Run r79 ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record
SIGNOFF_LOCK=`` on a clean clone of commit 45ba2f1, whose RTL is commit
7aa2931's, with the build folder of runs r77 and r78 linked in. The slice's
stages up to detailed routing were not run again, since their inputs'
content had not changed (see runs r77 and r78); the ECO stage, whose route
commit 45ba2f1 changed, and every later step were.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - ECO stage, swaps (274 s at 12 threads)
     - +10.0 ps
     - +4.8 ps
     - 397 instances swapped, 2 of them for hold
   * - ECO stage, hold buffers (420 s, 21.9 GB)
     - +10.0 ps
     - +10.9 ps
     - 6 buffers, 12 nets routed, 1,310 routed nets near them kept their
       guides, 0 router markers
   * - Sign-off (2,225 s)
     - +10.0 ps
     - +10.9 ps
     - SIGNOFF PASS esch_slice, 28 checks

::

    ir drop/VDD | 0.85786 % (at most 1)
    ir drop/VSS | 0.87814 % (at most 1)
    clocks port_skew/func/SS/core_clk | 0.027697 ns (at most 0.05555)
    clocks slew/func/TT | 35.043 ps (at most 60)
    electrical slew/func/SS | 0 pins over; worst _091000_/B 0.3047 ns (at most 0.32)
    mutants 27 of 30 caught; 18 of 20 caught
    SIGNOFF PASS esch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-layout-slice`` failed on the listed utilization (54.88%, cells
with taps 7,964 um2) and reports the listed scan chains of 608 and 609
flops; ``make scan-slice`` passed.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement
     - -23.3 ps, TNS -135.9 ps
     - +49.4 ps at SS
     -
   * - After the tree
     - -118.0 ps
     - +15.1 ps at FF
     -
   * - Global route
     - -51.2 ps
     - +29.6 ps at FF
     - overflow 0, 1,350 s
   * - Detailed route
     - -144.0 ps (extracted)
     - -30.9 ps at FF
     - 0 markers, 2,792 s, 17.9 GB at 8 threads
   * - ECO stage, slice alignment and threshold swaps
     - -34.0 ps
     -
     - 140 instances touched (0.78%); slices 1 and 3 at +12.8 and +8.6 ps
       from the middle of the top's registers at SS (run r73: +68.3 and
       +26.9 ps), input slack 11.6 and 10.0 ps

The stage's later sessions moved 4 cells and resized 5 on long nets, swapped
17 cells to the SRAM threshold for hold and 181 for setup in a second pass,
203 instances touched in all (1.13%), and left::

    fast min worst slack -1.8
    slow max worst slack -2.3

The top's sign-off and every later step were still running when the records
were written.

Rev B
-----

Rev B's slice round swapped 978 instances (973 of 67,395 differ from Rev A's
database, 1.44%) and reads setup +0.5 ps at SS and hold +6.2 ps at FF at
1,066.667 ps::

    SIGNOFF PASS esch_slice_revb: 30 passed; not applicable: antenna, levels, faults, record

``make check-layout-slice`` on it fails on the same listed utilization.
