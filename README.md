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

![Routed top: four slices (blue) with their M6 and M7 straps, the tracker memories in the column, the top's cells in green](runs/r15_top_final.png)

The design is **not signed off**. The RTL is frozen at commit 3df7338. Both
levels have been taken to GDS and judged by whole sign-off runs, which fail
on the misses listed in `signoff/pending`. The slice was rebuilt from a clean
build (run r14) and its sign-off run passes 21 checks, among them
equivalence, LVS, DRC, routing, parasitics, power, structure, crossings and
gate simulation (run r16). The top routes to GDS with no router marker (run
r15), and its whole sign-off run passes 20 checks, among them equivalence,
DRC, routing, power and mutants (run r17). Flat timing, the clock arrival
check and the scan shift ran across both levels on the final netlists (run
r18).

## Targets and measured results

Each figure names the run behind it. Bench figures come from
`signoff run --only lock,design,bench` at both levels on commit edfc675; the
other figures from the records in `runs/`, each of which gives its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slice, SS, func | WNS no worse than -55 ps | -31.5 ps | r07 |
| Setup at placement, top, SS, func | WNS no worse than -55 ps | -37.6 ps | r15 |
| Setup after routing, slice, SS, func | WNS 0 | -67.5 ps, 218 endpoints | r14, r16 |
| Hold after routing, slice, FF | WNS 0 | -30.8 ps, 30 endpoints | r14, r16 |
| Slew, slice | at most 0.32 ns | 0.349 ns, 64 pins over | r16 |
| Static IR drop, slice | 1.0% (plan's share of 3%) | VDD 0.97%, VSS 3.39% | r16 |
| Setup after routing, top, SS, func | WNS 0 | -212.5 ps, 35 endpoints | r17 |
| Hold after routing, top, FF | WNS 0 | -13.5 ps, 52 endpoints | r17 |
| Clock arrival spread at the registers, both levels | 111 ps (10% of the period) | 294.3 ps at SS | r18 |
| Flat setup and hold, both levels, SS, func | WNS 0 | setup -169.7 ps, hold -62.7 ps | r18 |
| Sustained decisions per cycle, lowest slice | at least 1.0 | 0.999 | bench run workload |
| One busy E-CID, decisions per cycle | 1.0 | 1.000 | bench run one_busy |
| One 64-byte frame per E-CID, frames per cycle | 0.99 | 0.520 | bench run one_frame |
| Backlog in one state bank, decisions per cycle | 0.99 | 0.969 | bench run one_bank |
| Pause stops dequeues | within 10 cycles | 4 cycles at most | bench run pause, `scripts/bench_figures.py` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, `scripts/bench_figures.py` |
| Coverage, lines and branches | 90% | top 99.87% and 99.57%, slice 99.84% and 99.48% | `make function`, `function-slice` |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 26 and 17, slice 25 and 14 | `make function`, `function-slice` |
| Slice utilization (routed) | 52% within 2 points | 51.6% | r14 |
| SLVT share, each level | at most 25% | 0% in the slice, 0% in the top | r14, r15 (`scripts/check_layout.tcl`) |
| Spine M6 use over a tracker macro | at most 75% (plan) | 48.7% | r15 |
| Global-route overflow | 0 | 0 in the slice and the top | r14, r15 |
| Router markers after detailed routing | 0 | 0 in the slice and the top | r14, r15 |
| Cells at synthesis | slice 22,000 and top 15,000 (estimates) | slice 51,490, top 8,076 | r07, r09 |
| Block outline | 2:1 | 596.16 x 301.59 um | r15 |

## Status

Closed:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`),
  review table (`doc/design_review.rst`) and integration notes.
- Full RTL at full size, frozen at commit 3df7338: four slices with 21
  macros each and the top with two tracker macros, 86 in all.
- Reference model and a self-checking testbench of twelve runs, with 99.5%
  or more of lines and branches covered at both levels, and a four-state
  Icarus run.
- Constraints for the functional and scan shift modes at both levels.
- Both levels from synthesis to GDS: the slice with scan chains stitched by
  location, its views written one corner a session from the routed database
  (runs r10 and r14), and the top with the routed slice placed four times,
  its clock tree balanced against the slices' tree delay and no router
  marker (run r15).
- Whole sign-off runs of the slice (runs r11 and r16) and of the top (run
  r17), flat timing across both levels (run r18), and the own layout checks
  on both routed levels.
- Scan shift simulation through every chain: all 8 chains of the routed
  slice, and all 39 of the routed top with the routed slice inside (run
  r18).

Open (each with its figure in `signoff/pending` or in the table above):
- Routed timing. The slice misses setup by 67.5 ps and hold by 30.8 ps at
  FF, with 64 pins over the slew limit. The ECO stage (`make slice-eco`)
  repairs it to -27.0 ps and +10.0 ps on extracted wires, but its
  incremental detailed route grew past 28 GB and was stopped, so it is not
  in the chain yet (run r14). The top has no repair after routing, and its
  clock tree, balanced on placement estimates, clocks its registers up to
  about 125 ps later than the slices' (runs r15 and r18). The scan ports miss
  their functional-mode budget into the slices by 212.5 ps, because the flow
  SDC gave them none.
- The top's grid and LVS: the keep-outs over the block pins on M5 cut 125
  VSS pins off near the south edge, so the top's IR drop was not read, and
  each slice's reserved dequeue bits 25 to 28 share one tie net (run r17).
- Configuration entries for the top's 28 unread configuration input bits and
  14 reset crossings (run r17).
- The slice's VSS drop of 3.39% at one memory clock buffer.
- Sustained rate 0.999 against 1.0, one-frame rate 0.52 and one-bank rate
  0.97 against 0.99 (review cases S3 and S6), and E-CIDs without tokens
  taking decision slots (review case S1, not built).
- Three faults that bench probes found in the frozen RTL (review cases B1 to
  B3): a configuration state read that meets the background re-stamp in one
  bank corrupts another E-CID's tokens (bench run long_frames fails at seed
  27 and 1.0667 ns), refills lost while answers are held, and a lone E-CID
  missing ready cycles when its head length varies.
- Mutants at the slice level: 25 of 30 against 26.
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
