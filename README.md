# Nubra-ESCH

Nubra-ESCH (`esch`) is the egress scheduler of an 802.1BR controlling bridge.
One block serves four 400GbE cascade links. Each link has a slice
(`esch_slice`) that tracks 2,048 E-CIDs in a two-level active and paused
bitmap, shapes each E-CID with a token bucket, serves them by deficit round
robin and issues at most one dequeue command per cycle. The top holds the
configuration engine, the pause tracker, the shaper time base and a
two-stage 640-bit pass-through bus. The block is built in ASAP7 for 900 MHz
(Rev A), with OpenROAD-flow-scripts synthesis and the project's own Tcl
stages. Rev B (937.5 MHz by timing ECO) is not started.

![Routed slice of run r31: the state banks along the north edge, the parameter memories on the west edge and the leaf memory on the south edge, with the standard cells between them](runs/r31_slice_final.png)

Rev A is **not signed off**. The slice of the B3 RTL (commit 22e8378) was
routed and repaired by the ECO stage, which changes threshold flavours
only and keeps every wire (run r31). Its whole sign-off run gives
**SIGNOFF PASS esch_slice** (28 checks, timing, slew, drop, LVS, DRC,
equivalence, bench, coverage and mutants included). That pass belongs to
the B3 RTL; this revision's slice RTL (S6, below) is not yet routed, so it
does not carry over. The top was routed clean on the views of
the earlier routed slice of run r20 (run r29): hold, LVS,
DRC and slew pass, setup misses by 61.0 ps inside the tracker and by 53.8 ps
at slice 1's dequeue outputs, the VDD drop is 2.07% against 2.0% and one
clock pin has 66.7 ps of slew against 60 ps.

This revision's slice RTL adds the background pass of review case S6 (run
r32a: one_bank 0.996 to 0.997 decisions per cycle, placed at -22.3 ps and
53.0%), so its slice is not yet routed, and review cases S3 and S1 remain
open (a third trial, run r32b, reached 1.000 for S1 but placed at -244.0 ps
and 57.3%). The RTL is frozen again at commit d0aea77 with S3 and S1 open
as listed misses. Every miss is
listed in `signoff/pending`.

## Targets and measured results

Each figure names the run behind it, and each run record in `runs/` gives
its commit. Bench figures, coverage and mutants come from `signoff run
--only lock,design,bench,coverage,mutants` at both levels on the RTL and
bench of this revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slice, SS, func | WNS no worse than -55 ps | -22.3 ps with the S6 pass (B3 RTL: -42.7 ps) | r32a (r28, r31) |
| Setup at placement, top, SS, func | WNS no worse than -55 ps | -4.9 ps | r21, r22 |
| Setup and hold at global route, top | WNS 0 | setup -4.6 ps at SS (`scan_out[7]`), hold +30.0 ps at FF | r29 |
| Setup after routing, slice, SS, func | WNS 0 | +10.1 ps after the ECO stage (-48.5 ps routed, before it) | r31 |
| Hold after routing, slice, FF | WNS 0, 5 ps kept for flat timing | +7.3 ps | r31 |
| Slew, slice | at most 0.32 ns | 0.3195 ns, none over | r31 |
| Static IR drop, slice | 1.0% (plan's share of 3%) | VDD 0.86%, VSS 0.88% | r31 (r25: 1.10% and 1.01%) |
| Setup after routing, top, SS, func | WNS 0 | -61.0 ps, 19 endpoints (tracker memory 0's write data); outputs -53.8 ps at `pb1_deq_data[15]`, 37 endpoints | r29 |
| Hold after routing, top, FF | WNS 0 | +3.8 ps | r29 |
| Slew, top | at most 0.32 ns | 0.3128 ns, none over | r29 |
| Static IR drop, top | 2.0% (plan's share of 3%) | VDD 2.07%, VSS 1.91% | r29 |
| Clock pin slew, top, TT | at most 60 ps | 66.7 ps at one of 2,183 pins | r29 |
| Clock arrival spread at the registers, both levels | 111 ps (10% of the period) | 142.7 ps at SS, 142.0 ps at FF (top's own registers 86.0 ps) | r29 |
| Flat setup and hold, both levels, SS, func | WNS 0 | setup -169.7 ps, hold -62.7 ps (not run since) | r18 |
| Sustained decisions per cycle, lowest slice | at least 1.0 | 1.000 | bench run workload |
| One busy E-CID, decisions per cycle | 1.0 | 1.000; 200 of 200 seed runs pass | bench run one_busy, `make seeds` (r32a) |
| One 64-byte frame per E-CID, frames per cycle | 0.99 | 0.520 with one E-CID per leaf word, 0.962 to 0.974 all in one word, 0.958 to 0.976 two per word (trials: 0.997 in r26, 0.943 to 0.976 in r32b) | bench run one_frame |
| Backlog in one state bank, decisions per cycle | 0.99 | 0.996 to 0.997 | bench run one_bank (r32a) |
| E-CIDs without tokens leave the search (review case S1) | 0.99 commands per cycle | 0.012 (trials: 1.000 in r26 and r32b) | bench run token_wakeup |
| Pause stops dequeues | within 10 cycles | 4 cycles at most | bench run pause, `scripts/bench_figures.py` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, `scripts/bench_figures.py` |
| Coverage, lines and branches | 90% | top 99.9% and 99.7%, slice 99.9% and 99.7% | `make function`, `function-slice` |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 24 and 14, slice 26 and 16 | `make function`, `function-slice` |
| Slice utilization | 52% within 2 points | 53.0% placed (r32a); 52.85% routed (r31) | r32a, r31 |
| SLVT share, each level | at most 25% (slice 10% at Rev A) | slice 0.55% after the ECO stage, top 0% | r31, r29 |
| Global-route overflow | 0 | 0 in the slice and the top | r31, r29 |
| Router markers after detailed routing | 0 | 0 in the slice and the top | r31, r29 |
| Cells at synthesis | slice 100,000 (planned) and top 15,000 (estimate) | slice 56,605, top 8,076 | r32a, r21 |
| Outline | block 2:1, at most 179,800 um2; slice at most 29,870 um2 | block 596.16 x 301.59 um; slice 267.84 x 111.51 um (29,867 um2) | r15, r31 |
| CI time | about 20 minutes | 36 min 24 s with two sign-off runs of 6 threads beside it (23 min 29 s alone, commit f02465c) | `.ci/run`, clean clone of commit 173f923 |

## Status

Closed:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`),
  review table (`doc/design_review.rst`) and integration notes.
- Full RTL at full size: four slices with 21 macros each and the top with
  two tracker macros, 86 in all. The slice RTL fixes review cases B1, B2, B3
  and S6 and reaches 1.000 decisions per cycle in the sustained workload.
- Reference model and a self-checking testbench of twelve runs, which pass
  at both levels with 99.7% or more of branches covered, the rate checks of
  review cases S1, S3 and S6 against their pending rows, a seed sweep of
  one_busy and one_frame (`make seeds`) and a four-state Icarus run.
- Constraints for the functional and scan shift modes at both levels, with
  the scan inputs out of functional timing and a scan hold run as its proof.
- The ECO stage in the chain from the routed slice to the final database:
  threshold swaps for setup, hold and slew that change no wire, checked by
  script for every swapped pair of masters and every net (runs r30, r31).
- The slice of the B3 RTL (commit 22e8378) routed and repaired: setup +10.1
  ps at SS, hold +7.3 ps at FF, no slew over the limit, drops of 0.86% and
  0.88%, 0.55% SLVT; SIGNOFF PASS from its whole sign-off run with
  `--record` on commit 8120de1, whose figures are in `runs/signoff.csv` (run
  r31).
- The top routed clean to GDS with the gated branch's root buffer, the
  slice outlines' open bands obstructed and every branch balanced; its
  sign-off passes hold, LVS, DRC, slew, crossings and the scan runs (run
  r29).
- CI runs in four lanes side by side at pinned thread counts, and
  `make signoff` runs every step, lists each verdict in
  `build/signoff/steps.txt` and fails unless all pass.

Open (each with its figure in `signoff/pending` or in the table above):
- The slice of this revision's RTL (S6): placed (run r32a), not routed or
  signed off.
- The top's routed setup (-61.0 ps inside the tracker, -53.8 ps at slice
  1's dequeue outputs), its VDD drop (2.07%), one clock pin over 60 ps at
  TT, and the clock arrival spread across both levels (142.7 ps against 111
  ps), all on the views of run r20's slice (run r29). Its `levels` check
  needs a top built on the signed-off slice, and its `record` check fails
  until a sign-off run with `--record` rewrites `runs/signoff.csv`.
- Review cases S3 (one frame per E-CID, 0.520 frames per cycle) and S1
  (E-CIDs without tokens, 0.012 commands per cycle). The trial of run r26
  reached 0.997 and 1.000 but placed at -1,173 ps and 61.5% utilization;
  that of run r32b reached 1.000 for S1 and 0.943 to 0.976 for S3 and placed
  at -244.0 ps and 57.3%. Both broke the slice outline and its placed
  timing, so the RTL is frozen at commit d0aea77 with these two open.
- one_bank fails at seed 2 at 1.0667 ns, outside CI, on this RTL as on the
  one before it: E-CID 371 of link 1 gets no command for 6,001 cycles, for a
  cause not yet found.
- Mutants at the top: 24 of 30 against 26.
- Flat timing on the current layouts, and `make signoff` run end to end in
  one go.
- Rev B, the hand-off views and release 1.0.

## Tools

The project needs these tools as installed on the build machine:
`signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13 and KLayout. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs four lanes side by side, each at `CI_THREADS` (4) threads and each
logged to `build/ci/lanes`: the design, bench, coverage and mutant checks at
each level with the bench figure check, the slice's flow through detailed
placement with its constraint, macro, supply and floorplan checks, the
floorplan check on a bad case and the early sign-off runs on the placed
slice and the synthesized top, and a lane with the bench figure check's bad
case and the four-state run. `make signoff`, outside CI,
builds both levels from a clean checkout to GDS and runs the sign-off command
and the own checks on them.

| Target | What it builds or checks |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place` | the slice's synthesis and placement stages in `build/esch_slice` |
| `make slice-cts`, `slice-route`, `slice-final`, `slice-gds` | the slice's clock tree, repair, routing, fill, final database and GDS |
| `make slice-eco`, `eco-swap-bad` | the ECO stage on the routed slice, and its layout check on a bad case |
| `make slice-abstract` | the slice's LEF and one Liberty view per corner, each in a session of its own |
| `make top-synth`, `top-floorplan`, `top-place` | the top's synthesis and placement in `build/esch` |
| `make top-cts`, `top-route`, `top-final`, `top-gds`, `top-picture` | the top's clock tree, repair, routing, final database, GDS and layout picture |
| `make check-floorplan` | the floorplan and scan targets on the placed slice |
| `make check-layout-slice`, `check-layout-top` | utilization, SLVT share, channels, pin sides and orientation on a routed level |
| `make clock-tree`, `flat-timing` | clock arrival at every register, and timing of both levels together |
| `make scan-slice`, `scan-top` | the scan shift simulation through every chain |
| `make scan-hold-slice`, `scan-hold-top` | two copies in functional mode with opposite scan inputs, whose unloaded chains must agree |
| `make function`, `function-slice` | `signoff run --only lock,design,bench,coverage,mutants` at each level |
| `make early` | `signoff run --early` at each level |
| `make fourstate` | the four-state simulation |
| `make seeds` | one_busy and one_frame over 50 seeds at both periods, outside CI |

Each stage saves a database and reruns only when the content of its inputs
changes, the thread count included. Run r31 used `NUM_CORES=4` and
`SLICE_CORES_droute=6` (the ECO stage takes the detailed route's count), run
r29 `TOP_THREADS=4`. `make slice-eco` runs the ECO stage on the routed slice
in six sessions: extraction, threshold swaps for setup and slew, swaps for
hold, extraction of the result and one timing report a corner. Hold buffers
and their route are tried only if the swaps leave less than 5 ps of hold;
that route has not ended within the stage's memory on this slice (run r30).
`build/` is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `slice/`, `top/`, `macros/` (simulation models of the memories) |
| `tb/`, `model/` | testbench and reference model |
| `tests/` | four-state run, scan shift simulation, and the own checks' bad cases in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and Tcl stages by level |
| `scripts/` | the project's own floorplan, layout, clock tree, flat timing and bench figure checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | run table, run records and layout pictures |
