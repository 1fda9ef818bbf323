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

![Slice after routing and fill (memories blue, supply straps yellow, fill green)](runs/r10_slice_final.png)

The design is **not signed off**. The RTL is frozen at commit 3df7338. The
slice has been taken through its clock tree, routing, fill and GDS (run r10)
and judged by a whole sign-off run (run r11), which fails on the misses
listed in `signoff/pending`. The top has been placed within its timing
target (run r09) and taken through its clock tree and global route with the
routed slice's views (run r12). Its detailed route stopped at 65 to 78
router markers on M5 and M6 without converging, so it has no GDS or sign-off
run yet.

## Targets and measured results

Each figure names the run behind it. Bench figures come from
`signoff run signoff/esch.toml --only lock,design,bench` on commit 3df7338;
the other figures from the records in `runs/`, each of which gives its
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slice, SS, func | WNS no worse than -55 ps | -31.5 ps | r07 |
| Setup at placement, top, SS, func | WNS no worse than -55 ps | -37.6 ps | r09 |
| Setup after routing, slice, SS, func | WNS 0 | -67.5 ps, 218 endpoints | r10, r11 |
| Hold after routing, slice, FF | WNS 0 | -30.8 ps, 30 endpoints | r10, r11 |
| Sustained decisions per cycle, lowest slice | at least 1.0 | 0.999 | bench run workload |
| One busy E-CID, decisions per cycle | 1.0 | 1.000 | bench run one_busy |
| One 64-byte frame per E-CID, frames per cycle | 0.99 | 0.520 | bench run one_frame |
| Backlog in one state bank, decisions per cycle | 0.99 | 0.969 | bench run one_bank |
| Pause stops dequeues | within 10 cycles | 4 cycles at most | bench run pause, `scripts/bench_figures.py` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, `scripts/bench_figures.py` |
| Coverage, lines and branches | 90% | top 99.87% and 99.57%, slice 99.84% and 99.48% | `make function`, `function-slice` |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 26 and 17, slice 24 and 13 | `make function`, `function-slice` |
| Slice utilization (routed) | 52% within 2 points | 51.6% | r10 |
| SLVT share, each level | at most 25% | 0% in the slice, 0% in the top | r10, r12 (`scripts/check_layout.tcl`) |
| Setup at global route, top, SS, func | WNS 0 | -163.0 ps | r12 |
| Spine M6 use over a tracker macro | at most 75% (plan) | 47.6% | r12 |
| Global-route overflow | 0 | 0 in the slice and the top | r10, r12 |
| Router markers after detailed routing, slice | 0 | 0 | r10 |
| Cells at synthesis | slice 22,000 and top 15,000 (estimates) | slice 51,490, top 8,076 | r07, r09 |
| Block outline | 2:1 | 596.16 x 301.59 um | r09 |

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
- The slice's flow from synthesis to GDS (run r10), with scan chains
  stitched by location, its views written one corner a session from the
  routed database, and a whole sign-off run (run r11). Structure, crossings
  and gate simulation of the final netlist pass since (run r13).
- The top's placement within 5% (run r09), and its clock tree balanced
  against the slices' own tree delay, with global routing at no overflow
  (run r12).
- Scan shift simulation through every chain: all 8 chains of the routed
  slice, and all 39 of the placed top with the placed slice inside. The own
  layout checks pass on the routed slice (`make check-layout-slice`).

Open (each with its figure in `signoff/pending` or in the table above):
- The slice's routed timing (setup -67.5 ps, hold -30.8 ps at FF), slew on
  64 pins, 32 nets without full parasitics and the reset removal check in
  shift mode. No ECO has been run on the routed slice.
- The top's detailed route (stopped at 65 to 78 markers on M5 and M6, run
  r12), GDS and whole sign-off run, the flat timing
  across both levels, the clock arrival check across them, and the scan
  shift simulation of the routed top. The top's routed stages and `make
  signoff` have not yet run to their end.
- Sustained rate 0.999 against 1.0, one-frame rate 0.52 and one-bank rate
  0.97 against 0.99 (review cases S3 and S6), and E-CIDs without tokens
  taking decision slots (review case S1, not built).
- Mutants at the slice level: 24 of 30 and 13 of 20 caught.
- Bench run long_frames fails at seed 7 and 1.0667 ns; the default seeds
  pass.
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
| `make top-cts`, `top-route`, `top-final`, `top-gds` | the top's clock tree, repair, routing, final database and GDS |
| `make check-floorplan` | the floorplan and scan targets on the placed slice |
| `make check-layout-slice`, `check-layout-top` | utilization, SLVT share, channels, pin sides and orientation on a routed level |
| `make clock-tree`, `flat-timing` | clock arrival at every register, and timing of both levels together |
| `make scan-slice`, `scan-top` | the scan shift simulation through every chain |
| `make function`, `function-slice` | `signoff run --only lock,design,bench,coverage,mutants` at each level |
| `make early` | `signoff run --early` at each level |
| `make fourstate` | the four-state simulation |

Each stage saves a database and reruns only when the content of its inputs
changes, the thread count included. Run r10 used `NUM_CORES=4` and
`SLICE_CORES_droute=8`. `build/` is not part of the repository.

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
