# Nubra-ESCH

Nubra-ESCH (`esch`) is the egress scheduler of an 802.1BR controlling bridge.
One block serves four 400GbE cascade links. Each link has a slice
(`esch_slice`) that tracks 2,048 E-CIDs in a two-level active and paused
bitmap, shapes each E-CID with a token bucket, serves them by deficit round
robin and issues at most one dequeue command per cycle. The top holds the
configuration engine, the pause tracker, the shaper time base and a
two-stage 640-bit pass-through bus. The block is built in ASAP7 for 900 MHz
(Rev A), with OpenROAD-flow-scripts synthesis and the project's own Tcl
stages. Rev B (937.5 MHz) is built by timing ECO rounds on Rev A's routed
databases.

![Routed block of run r65 (release 1.1): the four slices in the corners, the two tracker memories in the column between the north slices, the spine and the column carrying the top's own cells](runs/r65_top_final.png)

## Sign-off status

Release 1.1 is commit fabecbc. `make signoff` on a clean clone of that
commit (run r65, `runs/r65_make_signoff.rst`) judged both revisions at both
levels:

| Level | Rev A (900 MHz) | Rev B (937.5 MHz) |
|---|---|---|
| `esch_slice` | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (30 checks) |
| `esch` | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (31 checks) |
| own checks | flat timing, scan and layout of the top pass; clock arrival spread at FF, slice utilization and review cases S3 and S1 fail | flat timing, scan and layout of the top pass; clock arrival spread (109.3 ps at SS) and slice utilization fail |

Every level of both revisions gives SIGNOFF PASS, but Rev A is not signed
off, and neither is Rev B, because four of the project's own checks still
fail. Each stands as a pending row of the sign-off configurations, with its
best figure, its cause and the attempts that missed it (see Open below):
`clock_arrival_spread` (122.5 ps at FF against 111 ps), `slice_utilization`
(54.41% against 52% within 2 points), `frames_per_cycle` (0.520 against
0.99) and `search_tokens_wakeup` (0.012 against 0.99). Release 1.1 closes
flat timing, which release 1.0 (commit 5b10951, run r56) missed by 8.4 ps
at Rev A and 16.2 ps at Rev B: the slice's timing views now carry the
slice's derates over the input slew (run r58). Unless a row says otherwise,
the figures below are release 1.1's (run r65).

Run r65 kept the databases of run r58's trial, whose content stamps matched
the release's sources: release 1.0's slice (built from an empty folder in
run r50) and a top and Rev B rounds built from synthesis on the derated
views. It wrote the slice's views again and ran every sign-off step and own
check. The commits after the release add run records and the block's
derated hand-off views (run r68), and change no database.

The RTL is frozen at commit d0aea77 (review cases B3 and S6 fixed, S3 and S1
open as listed misses). The slice was routed and repaired by the ECO stage,
which changes threshold flavours only and keeps every wire: setup +10.1 ps
at SS and hold +6.8 ps at FF (run r38, rebuilt identically in run r50).
The release's top: setup +3.0 ps at SS and hold +9.1 ps at FF after its ECO
stage, port register skew 42.9 ps, drops of 1.53% and 1.87%, DRC, LVS,
equivalence and `levels` pass (run r65).

Rev B is a chain of ECO rounds on Rev A's final databases. Round 1 passes
at the slice with 847 threshold swaps (1.29%): setup +9.2 ps at SS and hold
+6.7 ps at FF at 1,066.667 ps. At the top, round 1 also routes the long nets
of paths still under the setup margin again on M4 to M7 (run r55): 197
instances touched (1.08%), setup +13.1 ps at SS and hold +10.1 ps at FF,
and round 2 has nothing left to do (run r65).

## Targets and measured results

Each figure names the run behind it, and each run record in `runs/` gives
its commit. Bench figures, coverage and mutants come from `signoff run
--only lock,design,bench,coverage,mutants` at both levels on the RTL and
bench of this revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slice, SS, func | WNS no worse than -55 ps | -19.2 ps | r38 |
| Setup at placement, top, SS, func | WNS no worse than -55 ps | -9.7 ps | r65 (built in r58) |
| Setup and hold at global route, top | WNS 0 | setup -35.5 ps at SS, hold -1.2 ps at FF, overflow 0 (release 1.0: -35.0 ps and +29.1 ps) | r65 (built in r58) |
| Setup after routing, slice, SS, func | WNS 0 | +10.1 ps after the ECO stage (-91.6 ps routed, before it) | r38 |
| Hold after routing, slice, FF | WNS 0, 5 ps kept for flat timing | +6.8 ps | r38 |
| Slew, slice | at most 0.32 ns | 0.3195 ns, none over | r38 |
| Static IR drop, slice | 1.0% (plan's share of 3%) | VDD 0.86%, VSS 0.88% | r38 |
| Setup after routing, top, SS, func | WNS 0 | +3.0 ps after the top's ECO stage (-160.5 ps routed, before it) | r65 |
| Hold after routing, top, FF | WNS 0 | +9.1 ps | r65 |
| Slew, top | at most 0.32 ns | none over, worst 0.312 ns at SS | r65 |
| Static IR drop, top | 2.0% (plan's share of 3%) | VDD 1.53%, VSS 1.87%, each slice at its own run's power, drawn along its supply straps (13.59% and 16.18% in r33 with the straps written whole) | r65 |
| Clock pin slew, top, TT | at most 60 ps | 29.4 ps, none over | r65 |
| Port register skew, top | 55.6 ps (5% of the period) | 42.9 ps at SS, 0 of 1,515 port registers over (32.3 ps in release 1.0) | r65 |
| Clock arrival spread at the registers, both levels | 111 ps (10% of the period), 106.7 ps in Rev B | 109.2 ps at SS and 122.5 ps at FF at Rev A, 109.3 and 122.5 ps at Rev B; each slice's own registers about 114 ps at FF (release 1.0: 158.9 and 141.0 ps; two variants of a clock balance stage in the slice narrow its registers at global route to 53.9 and 51.4 ps at SS (from 61.1) and 33.5 and 30.9 ps at FF (from 56.2), not routed, r64) | r65, r64 |
| Flat setup and hold, both levels | WNS 0 | func: setup +1.3 ps at SS, hold +21.2 ps at SS and +2.0 ps at FF; shift: hold +22.4 ps at SS and +3.4 ps at FF (release 1.0: -8.4 ps at SS in func, cause in r58) | r65 |
| Flat setup and hold at 1,066.667 ps, Rev B | WNS 0 | func: setup +2.8 ps at SS, hold +21.2 ps at SS and +1.2 ps at FF; shift: hold +22.3 ps at SS and +1.1 ps at FF (release 1.0: -16.2 ps at SS in func) | r65 |
| Sustained decisions per cycle, lowest slice | at least 1.0 | 1.000 | bench run workload |
| One busy E-CID, decisions per cycle | 1.0 | 1.000; 200 of 200 seed runs pass | bench run one_busy, `make seeds` (r36) |
| One 64-byte frame per E-CID, frames per cycle | 0.99 | 0.520 with one E-CID per leaf word, 0.962 to 0.974 all in one word, 0.958 to 0.976 two per word (trials: 0.997 in r26, 0.943 to 0.976 in r32b, 0.999 to 1.000 in all three forms in r53, placed at 53.5% and -23.2 ps) | bench run one_frame, r53 |
| Backlog in one state bank, decisions per cycle | 0.99 | 0.994 to 0.999 over seeds 1 to 40 at both periods | bench run one_bank (r36) |
| E-CIDs without tokens leave the search (review case S1) | 0.99 commands per cycle | 0.012 (trials: 1.000 in r26, r32b and r52, r52 placed at 53.2% and -42.7 ps) | bench run token_wakeup, r52 |
| Pause stops dequeues | within 10 cycles | 4 cycles at most | bench run pause, `scripts/bench_figures.py` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, `scripts/bench_figures.py` |
| Coverage, lines and branches | 90% | top 99.9% and 99.7%, slice 99.9% and 99.7% | `make function`, `function-slice` |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 27 and 15 at both periods, slice 26 and 16 at both periods | r65 |
| Slice utilization | 52% within 2 points | 54.4% routed (53.0% placed, r32a) | r38 |
| SLVT share, each level | at most 25% (10% at Rev A) | slice 0.85% after the ECO stage, top 1.18% | r65 |
| Global-route overflow | 0 | 0 in the slice and the top | r38, r50 |
| Router markers after detailed routing | 0 | 0 in the slice and the top | r38, r50 |
| Rev B setup, slice, SS, func at 1,066.667 ps | WNS 0 | +9.2 ps after round 1 (-34.2 ps on Rev A's slice) | r41 |
| Rev B hold, slice, FF | WNS 0 | +6.7 ps | r41 |
| Rev B setup, top, SS, func at 1,066.667 ps | WNS 0 | +13.1 ps after round 1 with the long nets routed again on M4 to M7 (release 1.0: +10.4 ps) | r65 |
| Rev B hold, top, FF | WNS 0 | +10.1 ps | r65 |
| Rev B port register skew, top | 53.3 ps (5% of the period) | 42.9 ps at SS, 0 of 1,515 port registers over | r65 |
| Rev B touched instances a round | slice 4%, top 6% | slice 847 (1.29%), top 197 (1.08%) in round 1 and 0 in round 2 | r41, r65 |
| Rev B SLVT share | at most 25% | slice 2.11%, top 2.14% | r65 |
| Cells at synthesis | slice 100,000 (planned) and top 15,000 (estimate) | slice 56,605, top 8,070 | r38, r40 |
| Outline | block 2:1, at most 179,800 um2; slice at most 29,870 um2 | block 596.16 x 301.59 um; slice 267.84 x 111.51 um (29,867 um2) | r15, r38 |
| CI time | about 20 minutes (25 at most) | 1,135 s (18 min 55 s) on a quiet machine: lanes of 1,132 s (flow), 997 s (top's bench at 6 threads), 890 s (slice's bench) and 15 s; a clean clone of commit e0da1c6 passed in 1,904 s beside the top's sign-off run and flat timing sessions, one of commit d1e0924 in 1,658 s beside flat timing and sign-off runs, one of commit 8fd35f0 in 882 s beside a slice's global route (lanes of 883, 847, 769 and 10 s), one of commit dbe4fdc in 1,083 s beside Rev B top rounds and bench runs (lanes of 1,083, 925, 831 and 9 s), and one of commit b352f4f in 826 s on a quiet machine (lanes of 826, 820, 735 and 9 s) | `.ci/run` on clean clones of commits 285e5ae, e0da1c6, d1e0924, 8fd35f0, dbe4fdc and b352f4f |

## Status

Closed:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`),
  review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with tables generated by
  `scripts/integration_tables.py` from the hand-off of run r42).
- Full RTL at full size, frozen at commit d0aea77: four slices with 21
  macros each and the top with two tracker macros, 86 in all. The slice RTL
  fixes review cases B1, B2, B3 and S6 and reaches 1.000 decisions per cycle
  in the sustained workload.
- Reference model and a self-checking testbench of twelve runs, which pass
  at both levels with 99.7% or more of branches covered, the rate checks of
  review cases S1, S3 and S6 against their pending rows, a seed sweep of
  one_busy and one_frame (`make seeds`, 200 of 200) and a four-state Icarus
  run. Mutants: top 27 of 30 (15 of 20 in control logic) at both periods
  (run r49), slice 26 and 16 with the same bench (`make function-slice` on
  commit 8d335ba). The one_bank miss at seed 2 was the bench's fixed starvation
  bound, which now scales with the turns that a short deficit needs.
- Constraints for the functional and scan shift modes at both levels, with
  the scan inputs out of functional timing and a scan hold run as its proof.
- The ECO stage in the chain from the routed database to the final one at
  both levels: threshold swaps for setup, hold and slew that change no wire,
  checked by script for every swapped pair of masters and every net (runs
  r30, r31, r38 for the slice, r33 and r40 for the top). At the top it also
  brings the port registers within 35 ps of their mean by single threshold
  swaps in the clock branches, speeds up the clock of a slice whose outgoing
  paths still miss, and repairs setup a second time at SS on the sign-off
  SDC (run r40).
- The slice of the frozen RTL routed and repaired (run r38, see above).
- The top on the derated views of run r38's slice, built from synthesis in
  run r58 and judged in run r65: setup +3.0 ps at SS, hold +9.1 ps at FF,
  port register skew 42.9 ps, clock pin slew 29.4 ps, drops of 1.53% and
  1.87%, DRC and LVS, SIGNOFF PASS esch (30 checks); `make check-layout-top`,
  `scan-top` and `scan-hold-top` pass, and flat timing passes in all four
  sessions at both revisions.
- Flat timing of both levels at both revisions, in release 1.1 (run r65):
  the slice's views carry setup and hold timed again with the slice's
  derates over the input slew, so the top's repair sees the boundary paths
  that release 1.0 missed by 8.4 ps (Rev A) and 16.2 ps (Rev B). The
  block's own hand-off views carry the same correction since run r68.
- `make signoff` from a clean checkout, with release 1.0 (run r56) and
  release 1.1 (run r65): SIGNOFF PASS at all four levels, the own checks
  failing as listed below.
- The slice's supply pins in its LEF abstract as 5.4 um pieces, with which
  the top's static drop, counting each slice at its own power, reads 1.53%
  (VDD) and 1.87% (VSS) against 2.0% (run r40).
- Rev B's rounds (`eco/`), touched-instance count with its bad case,
  generated constraints at 1,066.667 ps and sign-off configurations with a
  `[frozen]` table. Round 1 on run r38's slice: setup -34.2 to +9.2 ps at
  SS, hold +6.7 ps at FF, 847 threshold swaps (1.29%), SLVT 2.15%, SIGNOFF
  PASS esch_slice_revb with `--record`, scan shift of 8 chains passing
  (run r41). Round 1 on run r43's top: setup -33.1 to +10.0 ps at SS, hold
  +10.8 ps at FF, 384 instances touched (2.11%), SLVT 2.30%, the changed
  nets routed in a trimmed copy of the design (674 s, 5.9 GB, where a
  whole-die pass had been stopped at 23 GB), flat timing passing at
  1,066.667 ps, SIGNOFF PASS esch_revb with the bench of run r49 (run
  r44). A second round at the top routes the long nets of paths still under
  the setup margin again on M4 to M7, since the resizer does not buffer
  stages of fanout one. On run r50's fresh top it took setup from -3.5 to
  +10.4 ps with 3 cells (run r55, `make revb-global-route-bad` as its bad
  case); its full sign-off waits for the next `make signoff`.
- The hand-off target (`make handoff`): GDS, LEF, Liberty a corner a
  session, netlists, SPEF and SDC of both levels with load checks. All 22
  views of Rev A were built from runs r38 and r40 and pass their checks
  (run r42), and the integration notes' tables are generated from them. All
  22 views of Rev B were built from runs r41 and r44 and pass their checks
  (run r45). Both revisions' views of release 1.0 were built again from its
  final databases and pass every load check (run r61). The block's
  Liberty views carry setup and hold timed again with its derates over the
  input slew since run r68, as the slice's do.
- CI runs in four lanes side by side at pinned thread counts, the slice's
  checks and both early runs side by side once the placed slice exists, and
  `make signoff` runs every step of both revisions, four at a time where
  their inputs allow and one sign-off run at a time, at the thread counts of
  the recorded runs, lists each verdict in `build/signoff/steps.txt` and
  fails unless all pass. A step that passed is not run again while the
  content of its inputs is unchanged, so a second call continues a stopped
  run; a failed step runs again.

Open (each with its figure in `signoff/pending` or in the table above):
- The slice's utilization: 54.4% against 52% within 2 points (runs r38,
  r41 and r50), from the background pass's logic and more hold buffers, with
  the outline at its area goal. A tree with every memory clock pin at the
  leaf level cut the hold buffers at global route from 1,594 to 980 and the
  worst setup there from -81.4 to -52.2 ps, but left 54.33% (run r39, global
  route only, kept off the main flow). Placing without the placer's kept
  repair saved 55 um2 and lost 536 ps of setup (run r46). Stitching the scan
  chains again after the tree, in falling order of clock arrival, cut the
  hold stage's buffers by 271 to 324 (runs r47 and r48), but in both runs
  the global router sent one memory bank's clock net round by the slice's
  edge, and hold repair then buffered that bank's inputs. Run r54 found the
  same detours in the signed-off slice: 6 of the 21 memory clock nets run 17
  to 76 um longer than their pins' half perimeter (bank 11's 111 um against
  36 um). Routing them again in the ECO stage stalled on router markers
  between wires that the session left alone, so the next step is to route
  them ahead of the signal nets at global routing. Release 1.1 keeps the
  same slice (run r65). The clock balance stage of run r64 took 177 hold
  buffers off at the tree and global-route stages, about 13 um2.
- Clock arrival across both levels: 109.2 ps at SS, within 111 ps, and
  122.5 ps at FF at Rev A, and 109.3 and 122.5 ps against Rev B's 106.7 ps
  (run r65; release 1.0: 158.9 and 141.0 ps). The top's ECO stage aligns the
  four slices to the middle of its registers by threshold swaps in front of
  their clock pins (run r51), so what is left is each slice's own spread, up
  to 114.6 ps at FF. Run r54 traced it to two tails: about 150 registers
  behind the search's clock gates arrive 20 to 40 ps before the rest, and
  the detoured memory clock nets put banks 2 and 11 up to 24 ps (SS) and
  39 ps (FF) after the latest register. A clock balance stage after the
  slice's tree (run r64, branch `s15-cts`) puts delay cells in front of the
  early branches and hangs each memory from the nearest of several tree
  nets: at global route the slice's registers narrow from 61.1 to 53.9 ps
  at SS and from 56.2 to 33.5 ps at FF with chains on every early branch,
  and to 51.4 and 30.9 ps with chains in front of the six clock gates alone.
  The memories still end up to 26 ps after the latest register at FF, and
  setup at global route read 11.2 ps and 75.4 ps worse than release 1.0's
  slice, so neither variant is in the main flow; routing, the ECO stage and
  short routes for the memory clock nets are the next steps.
- Review cases S3 (one frame per E-CID, 0.520 frames per cycle) and S1
  (E-CIDs without tokens, 0.012 commands per cycle), open in the frozen RTL.
  The trials of runs r26 and r32b broke the slice outline and its placed
  timing. Third trials, each alone on the frozen RTL, meet their rates in
  the bench and the placement targets:
  - S3 (run r53, branch `s13-s3`): revocable clears in the activation
    buffer, commands held while more than 5 leaf updates wait, and a
    predicted candidate for the background pass. one_frame 0.999 to 1.000 in
    all three forms (0.997 or better over seeds 1 to 50), every default run,
    the seed sweep and the four-state run pass, mutants 26 of 30 at the
    slice and 27 of 30 at the top. Placed at 53.5% and -23.2 ps; 54.2% and
    -42.9 ps after the tree and hold repair; 55.0% (8,000 um2 against run
    r38's 7,832) and -105.3 ps at global route, hold -4.7 ps at FF there
    (run r53c). The bench's check of a lone
    busy E-CID does not yet count the held commands as an exception, though
    no current run meets that case.
  - S1 (run r52, branch `s13-s1`): the write-back queue's bank write tests
    for waiting, the leaf bit is cleared a cycle later and the background
    pass sets it again, within 5,674 cycles of the tokens covering the head.
    token_wakeup 1.000 at seeds 0 to 7 and both periods, every default run
    passes, placed at 53.2% and -42.7 ps, and at global route 54.4% (7,833
    um2 of cells against run r38's 7,832) and -92.1 ps before the ECO
    stage (run r52e). The slice's mutant check gives 25
    of 30 against 26, with survivor 6 in the new logic shown to be
    unobservable through the stated rules (run r52c).
  Neither lands yet. The review of both changed documents found one critical
  fault (V1: with one E-CID per leaf word at one offset, all 64 fall in one
  state bank and its idle words cost slots) and nine major ones, open in
  `doc/design_review.rst` for the main line. Branch `s14-rtl` joins the two
  changes and fixes rows V1 to V16 in the plan, the interface and the RTL,
  with the state bank hashed from the word bits (run r57): one_frame 0.998 to
  1.000, one_bank 0.996 to 0.999 and token_wakeup 1.000 at seeds 0 and 1
  and both periods, and 200 of 200 seed runs pass, on the bench of the main
  line. Shaping then fails at all four points, because an E-CID that waits
  for tokens loses what it earns above its burst until the pass visits it.
  The bench brought to the revised documents (run r59, branch `s14-tb`,
  written from the documents alone) also fails one_busy at every point and
  config at one, and reads 0.961 in a new one_frame form with a stepping
  offset and 0.966 with one one-frame E-CID per leaf word in one bank. Runs
  r60 and r62 (branch `s14-rtl2`) fixed the faults behind one_busy, the
  stepping offset and shaping: 112 of 112 bench runs and 400 of 400 seed
  runs pass, one_frame reads 0.994 to 1.000 and token_wakeup 1.000, and
  only one_bank's one-bank layout stays at 0.967 (a new form of the revised
  bench; the frozen RTL's one_bank passes). The revised model's token bound
  after a parameter write (run r63, branch `s15-tb`) was merged in, after
  which shaping fails at seed 0 and 1.111 ns and 3 of 400 seed runs fail,
  not yet traced. Synthesized and placed for the first time, the joined RTL
  missed placement by 170.8 ps with 4,806 scan flops against 4,800 (run r66);
  with its wide compares and matches registered a cycle ahead it places at
  -17.2 ps with 4,763 (run r67, branch `s15-timing`), but 564 um2 above the
  frozen RTL, about 2 points of slice utilization, which is already a listed
  miss and which the placed check of CI holds to 54%. Landing it needs that
  area back, the two new bench failures traced, and a new build and sign-off
  of every level and revision.
- A second build of the top from synthesis may not reproduce the release's
  top: `optimize_mirroring` after the tree's repair gives one of two
  databases at 4 threads (8 and 5 of 13 runs; every other step of that stage
  and the next stage gave one). Release 1.1's flow has no such step
  (its top was built once, in run r58); whether the rest of the top's flow repeats exactly (global and
  detailed routing at 4 threads) has not been tested.
- The setup swap block is repeated in the ECO scripts of both levels and
  revisions, and the Rev B top's route procs replace those of
  `flow/common/eco.tcl` from `eco/route.tcl`. Merging them would make every
  final database stale, so it waits for the next rebuild.

## Tools

The project needs these tools as installed on the build machine:
`signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13 and KLayout. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs four lanes side by side, each logged to `build/ci/lanes`: the
design, bench, coverage and mutant checks at the top (6 threads) with the
bench figure check, the same at the slice (`CI_THREADS`, 4), the slice's
flow through detailed placement (4) followed, side by side, by its
constraint, macro, supply and floorplan checks, the floorplan check on a
bad case and the early sign-off runs on the placed slice and the
synthesized top, and a lane with the bad cases of the bench figure check,
of the views' constraint check and of the ECO route's marker, edge and
copy-back checks, and the four-state run. `make signoff`, outside CI, builds both levels from a clean checkout to
GDS and runs the sign-off command and the own checks on them, each step
logged to `build/signoff/logs` (`SIGNOFF_JOBS`, 4 steps at a time;
`SIGNOFF_THREADS`, 7 threads a sign-off run; the builds at `NUM_CORES=4`,
`SLICE_CORES_droute=6`, `TOP_THREADS=4` and `REVB_CORES=4`).

| Target | What it builds or checks |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place` | the slice's synthesis and placement stages in `build/esch_slice` |
| `make slice-cts`, `slice-route`, `slice-final`, `slice-gds` | the slice's clock tree, repair, routing, fill, final database and GDS |
| `make slice-eco`, `eco-swap-bad` | the ECO stage on the routed slice, and its layout check on a bad case |
| `make slice-abstract`, `view-constraints-bad` | the slice's LEF and one Liberty view per corner, each in a session of its own, with setup and hold timed again with the derates over the input slew; the check of those values on a bad table |
| `make top-synth`, `top-floorplan`, `top-place` | the top's synthesis and placement in `build/esch` |
| `make top-cts`, `top-route`, `top-final`, `top-gds`, `top-picture` | the top's clock tree, repair, routing, final database, GDS and layout picture |
| `make check-floorplan` | the floorplan and scan targets on the placed slice |
| `make check-layout-slice`, `check-layout-top` | utilization, SLVT share, channels, pin sides and orientation on a routed level |
| `make clock-tree`, `flat-timing` | clock arrival at every register, and timing of both levels together |
| `make clock-tree-revb`, `flat-timing-revb` | the same on Rev B's sign-off outputs at 1,066.667 ps |
| `make scan-slice`, `scan-top` | the scan shift simulation through every chain |
| `make scan-hold-slice`, `scan-hold-top` | two copies in functional mode with opposite scan inputs, whose unloaded chains must agree |
| `make function`, `function-slice` | `signoff run --only lock,design,bench,coverage,mutants` at each level |
| `make early` | `signoff run --early` at each level |
| `make fourstate` | the four-state simulation |
| `make seeds` | one_busy and one_frame over 50 seeds at both periods, outside CI |
| `make top-eco` | the top's ECO stage on its routed database |
| `make revb-slice`, `revb-slice-abstract`, `revb-top`, `revb-constraints`, `revb-touched-bad` | Rev B's rounds at each level, its views and generated files, and the touched-instance count on its bad case |
| `make eco-route-markers-bad`, `eco-route-edge-bad`, `eco-route-copy-bad`, `revb-global-route-bad` | the ECO route's checks on hand-written markers and DEF records: markers on the round's objects, new shapes within one tile of the edge of the router's copy, copy-back that changes another net or differs from the router's copy, and a round's net left without guides by the global route |
| `make handoff HANDOFF_REV=a` (or `b`), `handoff-check`, `handoff-check-bad` | the hand-off views of a revision in `build/handoff/<rev>/` with a manifest, their load checks and the checks' bad case |
| `make integration-tables` | the generated tables of the integration notes |

Each stage saves a database and reruns only when the content of its inputs
changes, the thread count included. Runs r31 and r38 used `NUM_CORES=4`
and `SLICE_CORES_droute=6` (the ECO stage takes the detailed route's count),
runs r33 and r40 `TOP_THREADS=4`. `make slice-eco` runs the ECO stage on the routed slice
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
