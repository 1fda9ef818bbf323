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

![Routed block of run r70, which r72 reproduces from the same top build: the four slices in the corners, the two tracker memories in the column between the north slices, the spine and the column carrying the top's own cells](runs/r70_top_final.png)

## Sign-off status

The head's RTL (commit 7aa2931, unchanged since) mends five faults of the
slice that showed at the block's ports (see RTL at the head below). Run r79,
`make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record SIGNOFF_LOCK=` on a
clean clone of commit 45ba2f1, lays out that RTL. It continued the build
folder of runs r77 and r78 on the same RTL, so the slice's stages up to
detailed routing come from those runs and its ECO stage and everything after
it from r79. Run r78 had stopped in the slice's ECO stage, whose six hold
buffers left 49 router markers, and commit 45ba2f1 mends that route. The
run was still going when this was written (status below).

| Level | Rev A (900 MHz) | Rev B (937.5 MHz) |
|---|---|---|
| `esch_slice` | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (30 checks) |
| `esch` | routed and repaired to -2.3 ps (setup, SS) and -1.8 ps (hold, FF); sign-off running | not yet built |
| own checks | scan-slice passes; slice utilization (54.88%) and scan chains (608 and 609 flops) fail as listed; the top's checks, clock arrival and flat timing not yet run | the slice's layout check fails on the listed utilization; the rest not yet run |

The slice reads setup +10.0 ps at SS and hold +10.9 ps at FF after its ECO
stage, which swapped 397 instances to other threshold flavours and added 6
hold buffers (403 touched, 0.60%), with drops of 0.86% (VDD) and 0.88%
(VSS) against 1.0%, port register skew 27.7 ps at SS and clock pin slew
35.0 ps at TT. Rev B's slice round on it swapped 978 instances (973 of
67,395 differ from Rev A's database, 1.44%) and reads setup +0.5 ps at SS
and hold +6.2 ps at FF at 1,066.667 ps.

The top on the head slice's views placed at -23.3 ps (TNS -135.9 ps) and
read -118.0 ps after the tree, -51.2 ps at global route with no overflow and
-144.0 ps and hold -30.9 ps at FF routed (0 markers after 2,792 s), all
worse than on run r73's slice (-8.0, -79.3, -28.0 and -154.9 ps). Its ECO
stage aligned slices 1 and 3 to 12.8 and 8.6 ps after the middle of the
top's registers at SS (run r73: 68.3 and 26.9 ps), with 10 ps of setup kept
at their inputs. After the whole stage (203 instances touched, 1.13%) the
top reads setup -2.3 ps at SS and hold -1.8 ps at FF, so its sign-off, which
was running, is expected to fail on timing; the top needs another closure
step before it is signed off.

The block is not signed off: the top and Rev B's levels of the head have
not been through `make signoff` to the end, and own checks fail. The open
own checks stand as pending rows of the sign-off configurations, with their
best figures, causes and the attempts that missed them:
`clock_arrival_spread`, `slice_utilization`, `flat_timing`,
`scan_chain_length`, `frames_per_cycle` and `search_tokens_wakeup`.

Run r72 ran `make signoff` on a clean clone of commit 164330a, whose RTL
has the first four mends, and gave SIGNOFF PASS at all four levels:

| Level | Rev A (900 MHz) | Rev B (937.5 MHz) |
|---|---|---|
| `esch_slice` | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `esch` | **SIGNOFF PASS** | **SIGNOFF PASS** |
| own checks | scans and the top's layout pass; clock arrival spread (207.6 ps at SS, 194.8 ps at FF), slice utilization (54.95%) and flat timing (-7.6 ps at SS) fail | scans and the top's layout pass; clock arrival spread, slice utilization and flat timing (-10.8 ps at SS) fail |

In run r72 Rev A's top read +5.9 ps and +10.1 ps, with drops of 1.55%
(VDD) and 1.88% (VSS) against 2.0%, and Rev B's rounds read +9.8 ps and
+7.3 ps in the slice and +10.3 ps and +6.6 ps in the top. Flat timing of
the top with the slices' own parasitics read -7.6 ps at SS in Rev A (-5.1
ps on the worst path across a slice boundary, `pb0_deq_ready` into slice 0)
and -10.8 ps in Rev B (-5.9 ps, `pb1_enq_valid` into slice 1), where the
slices' own runs and the top's run on their views meet timing (see Open).

Release 1.1 (commit fabecbc, run r65, RTL d0aea77 with those four faults)
also gave SIGNOFF PASS at all four levels. Its own checks failed on clock
arrival spread (122.5 ps at FF against 111 ps), slice utilization (54.41%)
and review cases S3 and S1. Unless a row says otherwise, the top's and Rev
B's figures below are runs r70 and r72 on the first four mends, with
release 1.1's in parentheses where they differ; the slice's are run r79's
on the head. `runs/signoff.csv` holds run r79's figures of the levels that
its sign-off runs reached and run r70's of the others.

Rev B is a chain of ECO rounds on Rev A's final databases. In run r72 the
slice's round resized 869 instances to other threshold flavours (1.29%). The
top's round 1 swapped 225 instances, resized 4 and moved 3, and routed 6 long
nets of paths under the margin again on M4 to M7, and its round 2 swapped 3
more for hold (228 of 17,936 in all, 1.27%). On the head's layout (run
r79) the slice's ECO stage swapped 397 instances and added 6 hold buffers,
Rev B's slice round swapped 978 and the top's stage swapped 140 in its
first session, so the ECO sessions in use are all still needed; the
release's ECO scripts stay in `eco/` as they are.

### RTL at the head

The slice RTL at the head mends five faults of release 1.1's RTL. Each has a
bench run that fails on release 1.1's RTL and passes on the head's. The runs
are nested in listed runs, because a design takes at most twelve.

| Fault at the ports | Mend | Bench run (nested in) |
|---|---|---|
| A lowered burst, or burst 0, left an E-CID its tokens above the new burst | every refill leaves the tokens at most at the burst, with a negative amount where they are above it | lowered_burst (shaping) |
| A burst raised while the E-CID's word was in the prefetch refill gave it tokens that it had not earned | the prefetch's cap and the burst that it applies come from one parameter word | raised_burst (config) |
| Backlogged E-CIDs with short turns lost decision slots (0.500 commands per cycle with two one-frame E-CIDs, 0.907 with three two-frame ones, 0.937 with eight) | a forwarded word carries its quantum, write-back entries keep the parameters so that their candidates read no memory, a pop is held only when its candidate reads the memory that is taken, and the prefetch head is offered while a refill is added to it | short_turns (one_busy), 48 cases at 1.000 |
| An E-CID that alternated with one other lost its refills until its tokens ran out (0.757 commands per cycle) | the current register launches a refill whenever its stages are free, and a prefetch queue entry takes a refill while its correction adder serves it | alternating_turns (answers), 1.000 |
| With more backlogged one-frame E-CIDs than the write-back queue holds, overdue visits of the background pass held the pop of a candidate that read the same memory (0.951 commands per cycle with 16 E-CIDs) | the pass chooses each visit from the candidate that will be at the head in the visit cycle, and an overdue bank that it leaves free goes first; a configuration parameter access passes its one-in-16 claim once on a clash | short_turns (one_busy), 64 cases, 0.992 to 1.000 |

All sixteen runs pass at 1.111 and 1.0667 ns with seed 0, one_bank,
one_busy, one_frame and short_turns pass with seeds 1, 2, 3 and 7, and
workload reads 1.000 decisions per cycle with seeds 0 to 5, at both periods
on commit 0c93fc3. The plan's section
on lost decision slots lists the slots that are still lost.

The figures of this paragraph are of commit 164330a's RTL, before the
fifth mend. That slice places at WNS -19.3 ps and TNS -1,972 ps at SS (release
1.1's RTL: -22.3 ps and -2,671 ps) and at 53.5% utilization (53.0%), with
4,862 scan flops in chains of 607 and 608 against the plan's 600, which
`scan_chain_length` lists. Routed with no overflow and no router or antenna
violation, it reads -104.4 ps at SS before the ECO stage and +9.5 ps at SS
and +9.2 ps of hold at FF after it, with 433 instances swapped (0.64%), at
55.0% routed utilization (run r69). The top built on its views reads -130.7
ps at SS when routed and +4.7 ps after its ECO stage, whose slice clock
alignment now keeps 10 ps of setup at each slice's inputs (run r70).

## Targets and measured results

Each figure names the run behind it, and each run record in `runs/` gives
its commit. Bench figures, coverage and mutants come from `signoff run
--only lock,design,bench,coverage,mutants` at both levels on the RTL and
bench of this revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slice, SS, func | WNS no worse than -55 ps | head: -28.6 ps, TNS -416 ps (release 1.1: -19.2 ps) | r77 (r38) |
| Setup at placement, top, SS, func | WNS no worse than -55 ps | -9.7 ps | r65 (built in r58) |
| Setup and hold at global route, top | WNS 0 | setup -35.5 ps at SS, hold -1.2 ps at FF, overflow 0 (release 1.0: -35.0 ps and +29.1 ps) | r65 (built in r58) |
| Setup after routing, slice, SS, func | WNS 0 | head: +10.0 ps after the ECO stage (-103.2 ps routed, before it); release 1.1: +10.1 ps (-91.6 ps) | r78, r79 |
| Hold after routing, slice, FF | WNS 0, 5 ps kept for flat timing | head: +10.9 ps (+6.8 ps) | r79 |
| Slew, slice | at most 0.32 ns | head: 0.3047 ns at SS, none over (0.3195 ns) | r79 |
| Static IR drop, slice | 1.0% (plan's share of 3%) | head: VDD 0.86%, VSS 0.88% | r79 |
| Setup after routing, top, SS, func | WNS 0 | +5.9 ps after the top's ECO stage (-130.7 ps routed, before it); release 1.1: +3.0 ps (-160.5 ps) | r70 |
| Hold after routing, top, FF | WNS 0 | +10.1 ps (+9.1 ps) | r70 |
| Slew, top | at most 0.32 ns | none over, worst 0.3015 ns at SS (0.312 ns) | r70 |
| Static IR drop, top | 2.0% (plan's share of 3%) | VDD 1.55%, VSS 1.88%, each slice at its own run's power, drawn along its supply straps (1.53% and 1.87%) | r70 |
| Clock pin slew, top, TT | at most 60 ps | 24.0 ps, none over (29.4 ps) | r70 |
| Port register skew, top | 55.6 ps (5% of the period) | 36.3 ps at SS (42.9 ps) | r70 |
| Port register skew, slice | 55.6 ps, 53.3 ps in Rev B | head: 27.7 ps at SS from the mean of the port registers, the ECO stage's clock swaps not needed; commit 164330a: 49.7 ps after them | r79, r72 |
| Clock arrival spread at the registers, both levels | 111 ps (10% of the period), 106.7 ps in Rev B | 207.6 ps at SS and 194.8 ps at FF at both revisions, listed: each mended slice's own registers spread 160 ps at SS and 168 ps at FF, and slices 1 and 3 stay 38 and 44 ps after the middle of the top's registers where the setup floor stops their alignment (release 1.1: 109.2 ps and 122.5 ps) | r70 |
| Flat setup and hold, both levels | WNS 0 | func: setup -7.6 ps at SS (TNS -207.4 ps; -5.1 ps across a slice boundary), hold passes at FF; shift passes; listed as `flat_timing` (release 1.1: setup +1.3 ps, hold +2.0 ps at FF) | r72 (r65) |
| Flat setup and hold at 1,066.667 ps, Rev B | WNS 0 | func: setup -10.8 ps at SS (TNS -257.2 ps; -5.9 ps across a slice boundary), hold passes at FF; shift passes; listed (release 1.1: +2.8 ps and +1.2 ps) | r72 (r65) |
| Sustained decisions per cycle, lowest slice | at least 1.0 | 1.000 | bench run workload |
| One busy E-CID, decisions per cycle | 1.0 | 1.000; 200 of 200 seed runs pass | bench run one_busy, `make seeds` (r36) |
| One 64-byte frame per E-CID, frames per cycle | 0.99 | with rate 0xFFFF, burst 255, quantum field 0 and answers 1 or 5 cycles after each command, over windows of 3,000 cycles at both periods: at least 0.515 with one E-CID in each of the 64 leaf words, listed; at least 0.990 with two E-CIDs in each of 32 leaf words and with two in each of the 64; at least 0.995 with the 32 E-CIDs of one leaf word (trials in the Open list) | r74 on commits 18c70e7 and 0c93fc3 |
| Backlog in one state bank, decisions per cycle | 0.99 | 0.994 to 0.999 over seeds 1 to 40 at both periods | bench run one_bank (r36) |
| E-CIDs without tokens leave the search (review case S1) | 0.99 commands per cycle | 0.008 to 0.012 with 2,047 E-CIDs without tokens and one unshaped E-CID with a 1,536-byte quantum and 64-byte frames, over windows of 6,000 cycles at every index of the unshaped E-CID (trials in the Open list) | bench run token_wakeup, r69 |
| Pause stops dequeues | within 10 cycles | 4 cycles at most | bench run pause, `scripts/bench_figures.py` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, `scripts/bench_figures.py` |
| Coverage, lines and branches | 90% | head: top 99.9% and 99.9%, slice 99.9% and 99.8% | `.ci/run` on commit 7aa2931 |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | head: top 28 and 16 with commit 09198da's bench (27 and 15 before it), slice 27 and 18 (release 1.1: top 27 and 15, slice 26 and 16) | r80, `.ci/run` on commit 7aa2931, r79, r65 |
| Slice utilization | 52% within 2 points routed, 48.6% to 52.6% placed (less the 1.4 points that the tree and hold buffers add) | head: 54.88% routed, listed; commit 164330a: 54.95% routed and 53.5% placed (release 1.1: 54.4% routed, 53.0% placed) | r79, r69, r70 |
| SLVT share, each level | at most 25% (10% at Rev A) | slice 0.58% after the ECO stage on the head, top 0.89% (0.85%, 1.18%) | r79, r70 |
| Global-route overflow | 0 | 0 in the head's slice and in the top | r78, r70 |
| Router markers after detailed routing | 0 | 0 in the head's slice, after detailed routing and after its ECO stage, and in the top | r78, r79, r70 |
| Rev B setup, slice, SS, func at 1,066.667 ps | WNS 0 | +9.8 ps after round 1 (release 1.1: +9.2 ps) | r70 |
| Rev B hold, slice, FF | WNS 0 | +7.3 ps (+6.7 ps) | r70 |
| Rev B setup, top, SS, func at 1,066.667 ps | WNS 0 | +10.3 ps after two rounds, the long nets routed again on M4 to M7 (release 1.1: +13.1 ps) | r70 |
| Rev B hold, top, FF | WNS 0 | +6.6 ps (+10.1 ps) | r70 |
| Rev B port register skew, top | 53.3 ps (5% of the period) | 36.3 ps at SS (42.9 ps) | r70 |
| Rev B touched instances a round | slice 4%, top 6% | slice 869 (1.29%), top 225 (1.25%) in round 1 and 3 in round 2 (release 1.1: 847, 197 and 0) | r72 |
| Rev B SLVT share | at most 25% | slice 1.90%, top 1.99% (2.11%, 2.14%) | r70 |
| Scan chain length, slice | at most 600 flops (plan), 8 chains | release 1.1: 595 and 596; head: 608 and 609 (4,870 flops), listed as `scan_chain_length` | r65, r79 |
| Cells at synthesis | slice 100,000 (planned) and top 15,000 (estimate) | slice 58,705 on the head (release 1.1: 56,605), top 8,070 | r79 (r38), r40 |
| Outline | block 2:1, at most 179,800 um2; slice at most 29,870 um2 | block 596.16 x 301.59 um; slice 267.84 x 111.51 um (29,867 um2) | r15, r38 |
| CI time | about 20 minutes (25 at most) | 1,135 s (18 min 55 s) on a quiet machine: lanes of 1,132 s (flow), 997 s (top's bench at 6 threads), 890 s (slice's bench) and 15 s; a clean clone of commit e0da1c6 passed in 1,904 s beside the top's sign-off run and flat timing sessions, one of commit d1e0924 in 1,658 s beside flat timing and sign-off runs, one of commit 8fd35f0 in 882 s beside a slice's global route (lanes of 883, 847, 769 and 10 s), one of commit dbe4fdc in 1,083 s beside Rev B top rounds and bench runs (lanes of 1,083, 925, 831 and 9 s), and one of commit b352f4f in 826 s on a quiet machine (lanes of 826, 820, 735 and 9 s) , one of commit 4148127 (the head's RTL) in 985 s beside a slice build and a placement run (lanes of 714, 936, 986 and 10 s), and one of commit d9a7e83 in 924 s beside the slice's sign-off run (lanes of 599, 839, 924 and 8 s), and one of commit 7aa2931 (the head's RTL) in 1,440 s beside two `make signoff` runs (lanes of 817, 1,440, 1,437 and 14 s) | `.ci/run` on clean clones of commits 285e5ae, e0da1c6, d1e0924, 8fd35f0, dbe4fdc, b352f4f, 4148127, d9a7e83 and 7aa2931 |

## Status

Closed:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`),
  review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with tables generated by
  `scripts/integration_tables.py` from the hand-off of run r42).
- Full RTL at full size: four slices with 21 macros each and the top with
  two tracker macros, 86 in all. The slice RTL fixes review cases B1, B2, B3
  and S6 and reaches 1.000 decisions per cycle in the sustained workload.
  Release 1.1 was built from commit d0aea77, and the head mends four more
  faults of the slice (see RTL at the head).
- Reference model and a self-checking testbench of twelve listed runs, with
  four more nested in them, which pass at both levels, the rate checks of
  review cases S1, S3 and S6 against their pending rows, a seed sweep of
  one_busy and one_frame (`make seeds`) and a four-state Icarus run. On the
  head's RTL (`.ci/run` on a clean clone of commit 7aa2931): lines and
  branches 99.9% at the top and 99.9% and 99.8% at the slice, mutants 27 of
  30 at both levels and 15 of 20 in control logic at the top and 18 of 20
  at the slice (the slice's sign-off in run r79 read the same). One_busy's
  case of three E-CIDs whose enqueue meets the start of a turn (commit
  09198da) catches the top's mutants 98 and 6: 28 of 30 and 16 of 20 at the
  top (run r80). Survivors not yet answered by a test: top 100 (a stalled
  write-back register, which needs bank write stalls on link 2 and a read
  of the word), top 104 and slice 109 (the prefetch's dead-owner copies),
  top 108 (the pass's queue of visits, whose skipped refills one_bank's age
  check did not see in a trial), slice 9 (two entries taken for one set),
  slice 25 (the guess of the head taking an empty entry as live) and top
  96 and slice 98, which by reasoning change only the order or timing of
  commands and not a figure that a goal bounds; no run measured that.
  Slice 12, top 12 and top 1 cannot change a port by reasoning: the first
  two need three withdrawals waiting at once, which the ready signal rules
  out, and top 1 only reorders updates of different leaf words.
- Constraints for the functional and scan shift modes at both levels, with
  the scan inputs out of functional timing and a scan hold run as its proof.
- The ECO stage in the chain from the routed database to the final one at
  both levels: threshold swaps for setup, hold and slew that change no wire,
  checked by script for every swapped pair of masters and every net (runs
  r30, r31, r38 for the slice, r33 and r40 for the top). At the top it also
  brings the port registers within 35 ps of their mean by single threshold
  swaps in the clock branches, aligns each slice's registers to the middle
  of its own after the setup swaps while every path into the slice keeps 10
  ps of setup (run r70), and repairs setup a second time at SS on the
  sign-off SDC (run r40). In the slice it brings the port registers' clock
  branches within 40 ps of their mean by the same swaps, for Rev B's port
  register skew (runs r71 and r72).
- The slice of the frozen RTL routed and repaired (run r38, see above),
  and the slice of the head's RTL (runs r77 to r79). The ECO stage's route
  of new cells takes the tree's non-default rules off, pads new cells by a
  site and lets routed nets near them move (run r78).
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
  failing as listed below. On the first four mends (run r72, commit
  164330a): SIGNOFF PASS at all four levels, the own checks failing as
  listed below. On the head's RTL (run r79): SIGNOFF PASS at the slice.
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
  their inputs allow and one sign-off run at a time (or side by side), at the thread counts of
  the recorded runs, lists each verdict in `build/signoff/steps.txt` and
  fails unless all pass. A step that passed is not run again while the
  content of its inputs is unchanged, so a second call continues a stopped
  run; a failed step runs again.

Open (each with its figure in `signoff/pending` or in the table above):
- The sign-off of the head's RTL (commit 7aa2931) at the top and in Rev B:
  run r79 (`make signoff` on a clean clone of commit 45ba2f1) gave SIGNOFF
  PASS at the slice at both revisions. The top after its ECO stage misses
  setup by 2.3 ps at SS and hold by 1.8 ps at FF, and Rev B's top, the
  clock arrival and flat timing checks had not run when this was written
  (see Sign-off status).
- Flat timing on the mended RTL: -7.6 ps at SS in Rev A and -10.8 ps in
  Rev B (run r72), where the slices' and the top's own runs meet timing;
  the worst paths across a slice boundary (-5.1 ps and -5.9 ps) enter
  slices 0 and 1 from the top's port registers. Release 1.1 passed (run
  r65). The worst path, `cfg_out_ready` into `u_config.cfg_out_data`, is a
  top path: the input delay counts from the register nearest the mean clock
  arrival, which in the flat block the slices' 19,548 registers set (launch
  723.1 ps at SS), while the capturing register's clock arrives at 610.2
  ps. The top's own run sees only its 2,174 registers. The slices arrive late
  because each mended slice's registers spread over 160 ps and slices 1 and
  3 stay 38 and 44 ps after the middle of the top's registers, where the
  setup floor at their inputs stops the alignment. The alignment's offsets
  of the slices' registers from their clock pins (241.1 ps at SS, 170.1 ps at
  FF) were measured on an earlier slice (run r43) and were not measured again
  on the mended one.
- The tokens and the deficit can fall below their 18-bit range, found by
  reasoning and not driven in a bench run: the decision may not yet know
  two corrections whose answers freed command slots, so with 7 commands
  without an answer the lowest value is -9 x 16,383 = -147,447, and a value
  that saturates at -131,072 loses up to 16,375 bytes of charges (the plan,
  Tokens and deficit).
- The slice's scan chains: 607 and 608 flops against the plan's 600 on the
  head's RTL (4,862 flops, run r69), because each write-back entry now keeps
  the 8 quantum bits that let a candidate taken from it skip the parameter
  memory.
- The slice's utilization: 54.95% on the head's RTL (run r70; release
  1.1's slice 54.4%, runs r38, r41 and r50) against 52% within 2 points, from the background pass's logic and more hold buffers, with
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
  buffers off at the tree and global-route stages, about 13 um2. The head's
  RTL places at 53.5% against the placed window's 52.6% and routes at
  55.0% (run r69).
- Clock arrival across both levels: 207.6 ps at SS and 194.8 ps at FF on
  the head's RTL at both revisions (run r70), where each mended slice's own
  registers spread 160 ps at SS and 168 ps at FF and slices 1 and 3 stay 38
  and 44 ps after the middle of the top's registers, held there by the
  setup floor of the alignment; why the mended slice's tree spreads wider
  than release 1.0's slice was not analysed. Release 1.1 read 109.2 ps at
  SS, within 111 ps, and 122.5 ps at FF at Rev A, and 109.3 and 122.5 ps
  against Rev B's 106.7 ps (run r65; release 1.0: 158.9 and 141.0 ps). The top's ECO stage aligns the
  four slices to the middle of its registers by threshold swaps in front of
  their clock pins (run r51), so what is left is each slice's own spread, up
  to 114.6 ps at FF. Run r54 traced it to two tails: about 150 registers
  behind the search's clock gates arrive 20 to 40 ps before the rest, and
  the detoured memory clock nets put banks 2 and 11 up to 24 ps (SS) and
  39 ps (FF) after the latest register. A clock balance stage after the
  slice's tree (run r64, a trial stage kept out of the main flow) puts delay cells in front of the
  early branches and hangs each memory from the nearest of several tree
  nets: at global route the slice's registers narrow from 61.1 to 53.9 ps
  at SS and from 56.2 to 33.5 ps at FF with chains on every early branch,
  and to 51.4 and 30.9 ps with chains in front of the six clock gates alone.
  The memories still end up to 26 ps after the latest register at FF, and
  setup at global route read 11.2 ps and 75.4 ps worse than release 1.0's
  slice, so neither variant is in the main flow; routing, the ECO stage and
  short routes for the memory clock nets are the next steps.
- Review cases S3 (one frame per E-CID) and S1 (E-CIDs without tokens).
  On the head's RTL, one E-CID in each of the 64 leaf words, with one
  64-byte frame queued at a time, gives at least 0.515 frames per cycle over
  windows of 3,000 cycles with answers 1 or 5 cycles after each command (run
  r74). Bench run token_wakeup reads 0.008 to 0.012 commands per cycle over
  windows of 6,000 cycles, at every index of the unshaped E-CID (run r69).
  Trials that met the rates in the bench did not land, because they broke
  the slice's outline or placed timing or added area to a slice whose
  utilization is already a listed miss: runs r26 and r32b; S3 alone in run
  r53 (0.999 to 1.000, 55.0% at global route) and S1 alone in run r52
  (1.000, -92.1 ps at global route before the ECO stage); the two joined,
  with the review's rows V1 to V16 fixed in the documents, in runs r57, r60
  and r62 (one_frame 0.994 to 1.000, token_wakeup 1.000, one_bank's one-bank
  form 0.967), placed at -170.8 ps (run r66) and, with its wide compares
  registered a cycle ahead, at -17.2 ps and 564 um2 above the frozen RTL (run
  r67). Those trials' branches were not kept; their records in `runs/` give
  the changes.
- A second build of the top from synthesis may not reproduce the release's
  top: `optimize_mirroring` after the tree's repair gives one of two
  databases at 4 threads (8 and 5 of 13 runs; every other step of that stage
  and the next stage gave one). Release 1.1's flow has no such step
  (its top was built once, in run r58); whether the rest of the top's flow repeats exactly (global and
  detailed routing) has not been tested. `make signoff` now builds the top
  at 8 threads (run r70). The slice's stages from the floorplan to the hold
  stage gave byte-identical databases at 4 and 8 threads in one comparison
  (run r70's clone).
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
`SLICE_CORES_droute=12`, `TOP_THREADS=8` and `REVB_CORES=4`). The sign-off
runs go one at a time unless `SIGNOFF_LOCK=` is given, and
`SIGNOFF_RECORD=--record` writes their figures to `runs/signoff.csv`, which
a design whose figures changed needs once (run r70 used both, with
`SIGNOFF_JOBS=3`).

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
