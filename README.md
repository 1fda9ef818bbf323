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

![Routed top of run r19: four slices (blue) with their M6 and M7 straps, the tracker memories in the column, the top's cells in green](runs/r19_top_final.png)

The design is **not signed off**. The slice RTL changed at commit 146f2c3
for three faults that the bench found and for the sustained rate, which now
reaches one decision per cycle. With it, both levels place within 5% of the
period at the slow corner (runs r20 and r21). The routed figures below come
from the layouts of the earlier slice RTL (commit 0008a0a): the slice was
taken to GDS and through a whole sign-off run (runs r14 and r16, 21 checks
pass), and the top to GDS (run r15) and through a whole sign-off run (run
r17, 20 checks pass). Run r19 rebuilt the top on those slice views with the
fixes to its supply rows, scan budgets, clock tree and slice clock balance:
its grid, IR and DRC pass, setup improves from -212.5 ps to -92.1 ps and
hold at FF from -13.5 ps to -1.2 ps. Run r22 rebuilt the top on the routed
slice of the current RTL with the scan inputs taken out of functional setup,
the SDC sourced again on each stage's wires and every clock branch balanced
on global-route wires: at global route its setup is +5.1 ps at SS and its
registers arrive within 46.0 ps. Its detailed route stopped at 5 router
markers at the edges of slice 1 and a tracker memory, so its sign-off is not
yet run (see its record). Every miss is listed in `signoff/pending`.

## Targets and measured results

Each figure names the run behind it. Bench figures come from
`signoff run --only lock,design,bench,coverage,mutants` at both levels on the
content of commit 146f2c3; the other figures from the records in `runs/`,
each of which gives its commit. Routed figures are for the slice RTL of
commit 0008a0a.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slice, SS, func | WNS no worse than -55 ps | -33.8 ps | r20 |
| Setup at placement, top, SS, func | WNS no worse than -55 ps | -4.9 ps | r21 |
| Setup after routing, slice, SS, func | WNS 0 | -67.5 ps, 218 endpoints | r14, r16 |
| Hold after routing, slice, FF | WNS 0 | -30.8 ps, 30 endpoints | r14, r16 |
| Slew, slice | at most 0.32 ns | 0.349 ns, 64 pins over | r16 |
| Static IR drop, slice | 1.0% (plan's share of 3%) | VDD 0.97%, VSS 3.39% | r16 |
| Setup after routing, top, SS, func | WNS 0 | -92.1 ps, 36 endpoints (scan ports into the south slices) | r19 |
| Hold after routing, top, FF | WNS 0 | -1.2 ps, 1 endpoint | r19 |
| Slew, top | at most 0.32 ns | 0.3435 ns, 5 pins over | r19 |
| Static IR drop, top | 2.0% (plan's share of 3%) | VDD 1.69%, VSS 1.79% | r19 |
| Clock arrival spread at the registers, both levels | 111 ps (10% of the period) | 176.1 ps at SS, 147.0 ps at FF | r19 (r18: 294.3 ps) |
| Flat setup and hold, both levels, SS, func | WNS 0 | setup -169.7 ps, hold -62.7 ps | r18 |
| Sustained decisions per cycle, lowest slice | at least 1.0 | 1.000 | bench run workload |
| One busy E-CID, decisions per cycle | 1.0 | 1.000 | bench run one_busy |
| One 64-byte frame per E-CID, frames per cycle | 0.99 | 0.520 | bench run one_frame |
| Backlog in one state bank, decisions per cycle | 0.99 | 0.969 | bench run one_bank |
| Pause stops dequeues | within 10 cycles | 4 cycles at most | bench run pause, `scripts/bench_figures.py` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, `scripts/bench_figures.py` |
| Coverage, lines and branches | 90% | top 99.9% and 99.6%, slice 99.8% and 99.5% | `make function`, `function-slice` |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 24 and 16, slice 26 and 15 | `make function`, `function-slice` |
| Slice utilization (placed) | 52% within 2 points | 52% | r20 |
| SLVT share, each level | at most 25% | 0% in the slice, 0% in the top | r20, r15 (`scripts/check_layout.tcl` on r15) |
| Spine M6 use over a tracker macro | at most 75% (plan) | 48.8% | r19 |
| Global-route overflow | 0 | 0 in the slice and the top | r14, r19 |
| Router markers after detailed routing | 0 | 0 in the slice and the top | r14, r19 |
| Cells at synthesis | slice 22,000 and top 15,000 (estimates) | slice 53,637, top 8,076 | r20, r21 |
| Block outline | 2:1 | 596.16 x 301.59 um | r15 |

## Status

Closed:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`),
  review table (`doc/design_review.rst`) and integration notes.
- Full RTL at full size: four slices with 21 macros each and the top with
  two tracker macros, 86 in all. The slice RTL of commit 146f2c3 fixes
  review cases B1 and B2 and most of B3, and reaches 1.000 decisions per
  cycle.
- Reference model and a self-checking testbench of twelve runs, which pass
  at both levels with 99.5% or more of lines and branches covered, and a
  four-state Icarus run.
- Constraints for the functional and scan shift modes at both levels.
- Both levels placed at full size within 5% of the period with the current
  RTL (runs r20 and r21).
- With the earlier slice RTL: both levels from synthesis to GDS (runs r10,
  r14, r15), whole sign-off runs (runs r11, r16, r17), flat timing, the clock
  arrival check and scan shift through all chains across both levels (run
  r18). At the top, the structure and crossings checks now pass on the
  configuration of commit bf7fe71.

Open (each with its figure in `signoff/pending` or in the table above):
- Routed timing of the slice: -67.5 ps setup and -30.8 ps hold at FF with 64
  slew pins (runs r14 and r16). The flow now repairs hold and slew after
  global routing. With the current RTL, the slice reached -57.5 ps setup and
  +14.1 ps hold at FF on global-route wires (run r20), with 53 ps of its own
  clock skew against the worst path after the tree; its detailed routing is
  not run yet.
- The top's routed timing and clock tree. Run r19 missed setup by 92.1 ps
  from the scan ports into the south slices, had 5 pins over the slew limit
  and 5 clock pins over the clock slew limit, and its tree spread 155 ps over
  the top's registers. Run r22 carries the fixes (functional false path on
  the scan inputs with the scan hold run as its proof, the SDC sourced again
  on each stage's wires, branch balance on global-route wires). Its
  detailed route stopped at 5 markers where nets meet the routed slice's
  wider obstruction and a tracker memory, and its sign-off is still to be
  run.
- The top's LVS: the reserved dequeue bits are shorted because the slice of
  run r10 drives them from one tie net. The slice flow gives each port its
  own tie cell since commit daf7242, which waits for a routed slice.
- The slice's VSS drop of 3.39% at a memory clock buffer (run r16); the grid
  now has a via every 5.4 um on that rail, not yet measured.
- One-frame rate 0.52 and one-bank rate 0.97 against 0.99 (review cases S3
  and S6), and E-CIDs without tokens taking decision slots (review case S1,
  not built).
- The rest of review case B3: bench run one_busy fails at seed 2, where a
  stale tail withdrawn while ready is low leaves the outstanding count one
  high for a cycle.
- Mutants at the top: 24 of 30 against 26 with the current RTL.
- `make signoff` run end to end in one go.
- Rev B.

## Tools

The project needs these tools as installed on the build machine:
`signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13 and KLayout. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the design, bench, coverage and mutant checks at both levels, the
bench figure check and its bad case, the slice's flow through detailed
placement with its constraint, macro, supply and floorplan checks, the
floorplan check on a bad case, the early sign-off run on the placed slice and
on the synthesized top, and the four-state run. `make signoff`, outside CI,
builds both levels from a clean checkout to GDS and runs the sign-off command
and the own checks on them.

| Target | What it builds or checks |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place` | the slice's synthesis and placement stages in `build/esch_slice` |
| `make slice-cts`, `slice-route`, `slice-final`, `slice-gds` | the slice's clock tree, repair, routing, fill, final database and GDS |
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

Each stage saves a database and reruns only when the content of its inputs
changes, the thread count included. Run r14 used `NUM_CORES=6` and
`SLICE_CORES_droute=8`, run r15 `TOP_THREADS=6`. `make slice-eco` runs the
ECO stage on the routed slice, which is not yet in the chain to the final
database. `build/` is not part of the repository.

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
