Rev B round 1 on the signed-off slice of run r38 (r41)
======================================================

Run r41 is Rev B's first ECO round on Rev A's final slice of run r38 (frozen
RTL of commit d0aea77), built by ``make revb-slice revb-slice-abstract
NUM_CORES=4 SLICE_CORES_droute=6`` at commit 5722baf, whose Rev B scripts are
those of run r34. Every session ran at 4 threads. The sign-off run used
commit e46d70d, which changes only the top's ECO stage and flat timing.

Cause
-----

At 1,066.667 ps, run r38's final slice misses setup by 34.2 ps at SS on the
Rev B SDC, with 1,851 endpoints under the round's 10 ps margin::

   slow max worst slack -34.2
   slow min worst slack 22.4
   tns max -14482.72

Fix
---

The round's setup session swapped 847 cells to a faster threshold flavour
(``repair_timing -sequence vt_swap`` at SS), left the 278 clock tree cells
unchanged, and rerouted no net. The hold session swapped 24 cells to the SRAM
threshold. The buffer session found nothing left to repair::

   [INFO RSZ-0051] Resized 847 instances: 0 up, 0 up match, 0 down, 847 VT
   revb: 278 clock tree cells unchanged
   eco: 0 of 66878 nets changed their routing
   revb: SLVT share 2.15% of the cells
   revb: setup 9.2 ps, hold 6.7 ps after the swaps
   ok   touched 847 of 65409 instances of esch_slice (1.29%), limit 4.0% a round

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A final (r38) at 1,066.667 ps
     - Round 1 (r41)
   * - setup WNS at SS, func
     - -34.2 ps
     - +9.2 ps
   * - setup TNS at SS, func
     - -14,482.7 ps
     - 0
   * - hold at FF
     - +6.8 ps (at 1,111 ps)
     - +6.7 ps
   * - touched instances
     - 
     - 847 of 65,409 (1.29%), all threshold swaps
   * - SLVT share
     - 0.85%
     - 2.15%
   * - equivalence with Rev A's netlist
     - 
     - passes (``equiv``, 6 of 6)
   * - frozen logic, pins, outline and clock tree
     - 
     - passes (``frozen``, 4 of 4)

``signoff run signoff/esch_slice_revb.toml -j 6 --record`` took 2,315 s with
a peak of 9.5 GB::

   PASS  frozen       4 of 4 items passed, 259 s
   PASS  slack        42 of 42 items passed, 380 s
   PASS  ir           2 of 2 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2081 s
   PASS  mutants      2 of 2 items passed, 2301 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS esch_slice_revb: 30 passed; not applicable: antenna, levels, faults, record

Its figures: period 1.06667 ns, setup +9.2 ps at SS, hold +6.7 ps at FF, port
register skew 33.0 ps, clock pin slew 37.6 ps, drop 0.90%, power 141.6 mW,
utilization 54.41% (the outline and cells of Rev A).

Not run
-------

- Flat timing of the four placements at 1,066.667 ps, which needs a Rev B
  top.
- The layout checks of the project (``make check-layout-slice`` on this
  database) and the scan shift run were not run on it. The utilization of
  Rev A (54.4%) stands, since the round changed no cell's size.
