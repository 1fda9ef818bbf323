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

![Routed block of run r84 after its ECO stage (the picture of run r81, which it repeats byte for byte): the four slices in the corners, the two tracker memories in the column between the north slices, the spine and the column carrying the top's own cells](runs/r81_top_final.png)

## Sign-off status

Run r84 builds the head's RTL (the slice RTL of commit 7aa2931, unchanged
since) and bench from an empty build folder and signs off every level of
both revisions: `make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record
SIGNOFF_LOCK=` in one call of 322 minutes on a clean clone of commit
e0e4656, brought to commit 9bedb2f (the Rev B top's sizing margin) before
its Rev B steps began.

| Level | Rev A (900 MHz) | Rev B (937.5 MHz) |
|---|---|---|
| `esch_slice` | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (30 checks) |
| `esch` | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (31 checks) |
| own checks | scan-slice, check-layout-top, scan-top and scan-hold-top pass; slice utilization (54.75%), scan chains (608 and 609 flops), clock arrival (138.6 ps at SS) and flat timing (-4.0 ps at SS) fail as listed | revb-scan-slice, revb-scan-top and the top's layout check pass; the slice's utilization, clock arrival (138.6 ps) and flat timing (-6.5 ps at SS) fail as listed |

The slice reads setup +10.0 ps at SS and hold +10.5 ps at FF after its ECO
stage, with drops of 0.88% against 1.0%, port register skew 27.5 ps at SS
and clock pin slew 33.6 ps at TT. Rev B's slice round on it reads setup
+10.1 ps at SS and hold +6.9 ps at FF at 1,066.667 ps, with 1,036
instances resized (1.55%).

The top on those views placed at -35.7 ps (TNS -163.5 ps) and read -100.1
ps after the tree, -21.4 ps at global route with no overflow, and -141.8 ps
and hold -48.1 ps at FF routed with no router marker (2,317 s, 17.5 GB at 8
threads). Its ECO stage aligns slices 0, 2 and 3 to -2.2, -1.3 and +23.5
ps from the middle of the top's registers at SS, leaves slice 1 at +40.5 ps
where its inputs have -17.9 ps, repairs setup again on the sign-off SDC and
mends the hold of two scan shift inputs with 5 buffers, started 8 um east
of their loads so that they route without a marker. After the stage (240
instances touched, 1.34%, SLVT 1.01%) the top reads setup +4.0 ps at SS and hold +9.6 ps at FF, and
its sign-off gives the same, a drop of 1.89% against 2.0%, port register
skew 51.7 ps against 55.6 ps, clock pin slew 26.1 ps at TT and mutants 28
of 30 and 16 of 20.

Rev B's top takes two rounds at 1,066.667 ps. Round 1 goes from -31.4 ps
at SS to -21.8 ps with 140 threshold swaps, sizes 10 cells toward the 10 ps
margin, moves 13 long nets to M4 to M7, routes its 25 nets without a
marker and, once extracted, reads +6.3 ps after its second setup pass (94
leaf load swaps). Round 2 moves 5 of those nets again and ends at +2.7 ps
at SS and hold +10.2 ps at FF. The two rounds touch 270 instances of the
frozen top (1.50%, SLVT 1.91%), and its sign-off gives SIGNOFF PASS
esch_revb with setup +2.7 ps, hold +10.2 ps, a drop of 1.97%, port register
skew 51.5 ps against 53.3 ps and mutants 27 of 30 and 16 of 20. Run r81's
copies had ended at -2.6 ps with sizing aimed at 0. Every ECO script in the
tree runs in the build, and none was taken out for this layout. Three
steps changed nothing in it and stay in their stages, where each acts only
on paths under its margin: the stacked-buffer step of the top's buffer
session, and round 2's sizing and leaf load swaps.

Every level is signed off. The project's own checks that fail stand as
pending rows of the sign-off configurations, with their best figures,
causes and the attempts that missed them: `clock_arrival_spread`,
`slice_utilization`, `flat_timing` and `scan_chain_length`, with the rate
goals `frames_per_cycle` and `search_tokens_wakeup`. The sixth fault of the
slice (see RTL at the head) has no mend in this layout.

Release 1.1 (commit fabecbc, run r65) was signed off at all four levels on
release 1.1's RTL, and run r72 (commit 164330a) on the RTL with the first
four mends.

### RTL at the head

The slice RTL at the head mends five faults of release 1.1's RTL. Each has a
bench run that fails on release 1.1's RTL and passes on the head's, nested
in a listed run, because a design takes at most twelve.

| Fault at the ports | Mend | Bench run (nested in) |
|---|---|---|
| A lowered burst, or burst 0, left an E-CID its tokens above the new burst | every refill leaves the tokens at most at the burst, with a negative amount where they are above it | lowered_burst (shaping) |
| A burst raised while the E-CID's word was in the prefetch refill gave it tokens that it had not earned | the prefetch's cap and the burst that it applies come from one parameter word | raised_burst (config) |
| Backlogged E-CIDs with short turns lost decision slots (0.500 commands per cycle with two one-frame E-CIDs, 0.937 with eight) | a forwarded word carries its quantum, write-back entries keep the parameters, a pop is held only when its candidate reads the memory that is taken, and the prefetch head is offered while a refill is added to it | short_turns (one_busy), 1.000 |
| An E-CID that alternated with one other lost its refills until its tokens ran out (0.757 commands per cycle) | the current register launches a refill whenever its stages are free, and a prefetch queue entry takes a refill while its correction adder serves it | alternating_turns (answers), 1.000 |
| With more backlogged one-frame E-CIDs than the write-back queue holds, overdue background visits held the pop of a candidate that read the same memory (0.951 commands per cycle with 16 E-CIDs) | the pass chooses each visit from the candidate that will be at the head in the visit cycle | short_turns (one_busy), 0.992 to 1.000 |

A sixth fault has no mend in the head's RTL: when an E-CID's answers report
true lengths far above its charges, its tokens and deficit saturate at
-131,072 and the rest of the charge is lost. Bench runs token_overrun and
deficit_overrun show it and fail on the head's RTL (1.128 times the
E-CID's rate, 1.108 times its quantum share). They stand alone here, so
sign-off does not run them. A mend on branch `tokens-floor` holds a
command while the answers still owed could carry either value below the
range, passes both runs nested in listed runs and every listed run, and
has not been laid out (run r85).

Bench run enqueue_race (nested in search_race) refills one-frame queues 1 to
8 cycles after each command with lengths of 64 to 1,518 bytes, so that an
enqueue often lands while the slice is fetching the word of its E-CID, and
the charge of the next command must be the enqueue's head length. A copy
of the RTL whose prefetch keeps the bank's old head length in that case
fails it at both periods (run r83).

The listed runs and the nested ones pass with seed 0 in the bench checks
of run r84's four sign-off runs, at 1.111 ns at Rev A and 1.0667 ns at Rev
B, and at seeds 0 to 2 at both periods in run r83. Workload reads 1.000
decisions per cycle with seeds 0 to 5 at both periods (commit 0c93fc3). The plan's section on lost decision slots lists the slots that
are still lost.

## Targets and measured results

Each figure names the run behind it, and each run record in `runs/` gives
its commit. Bench figures, coverage and mutants come from `signoff run
--only lock,design,bench,coverage,mutants` at both levels on the RTL and
bench of this revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, slice, SS, func | WNS no worse than -55 ps | head: -28.6 ps, TNS -416 ps (release 1.1: -19.2 ps) | r84, r81 (r38) |
| Setup at placement, top, SS, func | WNS no worse than -55 ps | head: -35.7 ps, TNS -163.5 ps (release 1.1: -9.7 ps) | r84 (r65) |
| Setup and hold at global route, top | WNS 0 | head: setup -21.4 ps at SS, hold -13.3 ps at FF, overflow 0 (release 1.1: -35.5 ps and -1.2 ps) | r84 (r65) |
| Setup after routing, slice, SS, func | WNS 0 | head: +10.0 ps after the ECO stage; release 1.1: +10.1 ps | r84 |
| Hold after routing, slice, FF | WNS 0, 5 ps kept for flat timing | head: +10.5 ps (+6.8 ps) | r84 |
| Slew, slice | at most 0.32 ns | head: 0.3047 ns at SS, none over (0.3195 ns) | r79 |
| Static IR drop, slice | 1.0% (plan's share of 3%) | head: 0.88% | r84 |
| Setup after routing, top, SS, func | WNS 0 | head: +4.0 ps after the top's ECO stage (-141.8 ps routed, before it); release 1.1: +3.0 ps | r84 |
| Hold after routing, top, FF | WNS 0 | head: +9.6 ps (+9.1 ps) | r84 |
| Slew, top | at most 0.32 ns | none over, worst 0.3015 ns at SS (0.312 ns) | r70 |
| Static IR drop, top | 2.0% (plan's share of 3%) | head: 1.89%, each slice at its own run's power, drawn along its supply straps (release 1.1: 1.53% and 1.87%) | r84 |
| Clock pin slew, top, TT | at most 60 ps | head: 26.1 ps (29.4 ps) | r84 |
| Port register skew, top | 55.6 ps (5% of the period) | head: 51.7 ps at SS (42.9 ps) | r84 |
| Port register skew, slice | 55.6 ps, 53.3 ps in Rev B | head: 27.5 ps at SS (27.5 ps in Rev B) | r84 |
| Clock arrival spread at the registers, both levels | 111 ps (10% of the period), 106.7 ps in Rev B | 138.6 ps at SS and 129.2 ps at FF at both revisions, listed: each slice's own registers spread 95.5 ps at SS and up to 105.5 ps at FF, and slices 1 and 3 end 38.5 and 21.7 ps after slice 0 at SS, where the setup floor at their inputs stops their alignment (release 1.1: 109.2 ps and 122.5 ps) | r84 (r65) |
| Flat setup and hold, both levels | WNS 0 | func: setup -4.0 ps at SS (TNS -36.8 ps; +1.7 ps across a slice boundary), hold +9.6 ps at FF; shift passes; listed as `flat_timing` (release 1.1: setup +1.3 ps, hold +2.0 ps at FF) | r84 (r65) |
| Flat setup and hold at 1,066.667 ps, Rev B | WNS 0 | func: setup -6.5 ps at SS (TNS -27.3 ps; -6.5 ps across a slice boundary, `pb1_enq_valid` into slice 1), hold +6.9 ps at FF; shift passes; listed (release 1.1: +2.8 ps and +1.2 ps) | r84 (r65) |
| Sustained decisions per cycle, lowest slice | at least 1.0 | 1.000 | bench run workload |
| One busy E-CID, decisions per cycle | 1.0 | 1.000; 200 of 200 seed runs pass | bench run one_busy, `make seeds` (r36) |
| One 64-byte frame per E-CID, frames per cycle | 0.99 | with rate 0xFFFF, burst 255, quantum field 0 and answers 1 or 5 cycles after each command, over windows of 3,000 cycles at both periods: at least 0.515 with one E-CID in each of the 64 leaf words, listed; at least 0.990 with two E-CIDs in each of 32 leaf words and with two in each of the 64; at least 0.995 with the 32 E-CIDs of one leaf word (trials in the Open list) | r74 on commits 18c70e7 and 0c93fc3 |
| Backlog in one state bank, decisions per cycle | 0.99 | 0.994 to 0.999 over seeds 1 to 40 at both periods | bench run one_bank (r36) |
| E-CIDs without tokens leave the search (review case S1) | 0.99 commands per cycle | 0.008 to 0.012 with 2,047 E-CIDs without tokens and one unshaped E-CID with a 1,536-byte quantum and 64-byte frames, over windows of 6,000 cycles at every index of the unshaped E-CID (trials in the Open list) | bench run token_wakeup, r69 |
| Pause stops dequeues | within 10 cycles | 4 cycles at most | bench run pause, `scripts/bench_figures.py` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, `scripts/bench_figures.py` |
| Coverage, lines and branches | 90% | head: top 99.9% and 99.9%, slice 99.9% and 99.8% | r84 |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | head: top 28 and 16 (Rev B's top 27 and 16), slice 26 and 18 at both revisions (release 1.1: top 27 and 15, slice 26 and 16) | r84 (r65) |
| Slice utilization | 52% within 2 points routed, 48.6% to 52.6% placed (less the 1.4 points that the tree and hold buffers add) | head: 54.75% routed, listed (release 1.1: 54.4% routed, 53.0% placed) | r84 |
| SLVT share, each level | at most 25% (10% at Rev A) | head: slice 0.79% after the ECO stage, top 1.01% after its second setup session (release 1.1: 0.85%, 1.18%) | r84 |
| Global-route overflow | 0 | 0 in the head's slice and top | r84 |
| Router markers after detailed routing | 0 | 0 in the head's slice and top after detailed routing, after their ECO stages and after each Rev B round | r84 |
| Rev B setup, slice, SS, func at 1,066.667 ps | WNS 0 | head: +10.1 ps after round 1 (release 1.1: +9.2 ps) | r84 |
| Rev B hold, slice, FF | WNS 0 | head: +6.9 ps (+6.7 ps) | r84 |
| Rev B setup, top, SS, func at 1,066.667 ps | WNS 0 | head: +2.7 ps after two rounds (release 1.1: +13.1 ps) | r84 (r70) |
| Rev B hold, top, FF | WNS 0 | head: +10.2 ps (+10.1 ps) | r84 (r70) |
| Rev B port register skew, top | 53.3 ps (5% of the period) | head: 51.5 ps at SS (42.9 ps) | r84 (r70) |
| Rev B touched instances a round | slice 4%, top 6% | head: slice 1,036 (1.55%), top 268 (1.49%) in round 1 and 2 in round 2 (release 1.1: 847, 197 and 0) | r84 (r65) |
| Rev B SLVT share | at most 25% | head: slice 2.30%, top 1.91% (2.11%, 2.14%) | r84 (r70) |
| Scan chain length, slice | at most 600 flops (plan), 8 chains | release 1.1: 595 and 596; head: 608 and 609, listed as `scan_chain_length` | r65, r84 |
| Cells at synthesis | slice 100,000 (planned) and top 15,000 (estimate) | slice 58,705 on the head (release 1.1: 56,605), top 8,070 | r84 (r38) |
| Outline | block 2:1, at most 179,800 um2; slice at most 29,870 um2 | block 596.16 x 301.59 um; slice 267.84 x 111.51 um (29,867 um2) | r15, r38 |
| CI time | about 20 minutes (25 at most) | 1,135 s (18 min 55 s) on a quiet machine: lanes of 1,132 s (flow), 997 s (top's bench at 6 threads), 890 s (slice's bench) and 15 s; a clean clone of commit e0da1c6 passed in 1,904 s beside the top's sign-off run and flat timing sessions, one of commit d1e0924 in 1,658 s beside flat timing and sign-off runs, one of commit 8fd35f0 in 882 s beside a slice's global route (lanes of 883, 847, 769 and 10 s), one of commit dbe4fdc in 1,083 s beside Rev B top rounds and bench runs (lanes of 1,083, 925, 831 and 9 s), and one of commit b352f4f in 826 s on a quiet machine (lanes of 826, 820, 735 and 9 s) , one of commit 4148127 (the head's RTL) in 985 s beside a slice build and a placement run (lanes of 714, 936, 986 and 10 s), and one of commit d9a7e83 in 924 s beside the slice's sign-off run (lanes of 599, 839, 924 and 8 s), and one of commit 7aa2931 (the head's RTL) in 1,440 s beside two `make signoff` runs (lanes of 817, 1,440, 1,437 and 14 s), and one of commit 9bedb2f in 1,360 s beside flat timing sessions and bench runs (lanes of 680, 1,273, 1,360 and 12 s) | `.ci/run` on clean clones of commits 285e5ae, e0da1c6, d1e0924, 8fd35f0, dbe4fdc, b352f4f, 4148127, d9a7e83, 7aa2931 and 9bedb2f |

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
  five more nested in them, which pass at both levels, the rate checks of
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
  listed below. On the head's RTL (run r84, commit 9bedb2f): SIGNOFF PASS
  at all four levels, the own checks failing as listed below.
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
- A sixth fault of the slice: an E-CID whose answers report true lengths far
  above its charges sends 1.128 times its rate and gets 1.108 times its
  quantum share, because its tokens and deficit saturate at -131,072 (bench
  runs token_overrun and deficit_overrun, which fail on the head's RTL and
  are not among the listed runs). The mend on branch `tokens-floor` (run
  r85) places at -12.2 ps and passes the bench; its slice and top at both
  revisions still need their layout and sign-off before it enters the
  head. Its refill hold costs a lone E-CID at burst field 1 up to 0.012
  commands per cycle and any E-CID whose burst is lowered below field 128
  one run of 6 cycles.
- Flat timing on the head's RTL (run r84): func setup -4.0 ps at SS in
  Rev A (TNS -36.8 ps) and -6.5 ps in Rev B (TNS -27.3 ps), where the slices' and the
  top's own runs meet timing. Across the slice boundaries setup holds +1.7
  ps in Rev A, and in Rev B the worst path, `pb1_enq_valid` into slice 1,
  is one of them. Hold and the shift mode pass. Release 1.1 passed (run r65).
  The worst path, `pause2_data[5]` into `u_pause.u_bank1.message_quanta[5]`,
  is a top path: its input delay counts from the register nearest the mean
  clock arrival, which in the flat block the slices' 19,580 registers set
  (676.1 ps at SS), while the capturing register's clock arrives at 602.7
  ps. The top's own run sees only its 2,174 registers. The slices arrive
  late because slices 1 and 3 stay 40.5 and 23.5 ps after the middle of the
  top's registers, where the setup floor at their inputs stops the
  alignment.
- The slice's scan chains: 608 and 609 flops against the plan's 600 on the
  head's RTL (4,870 flops, run r84), because each write-back entry now keeps
  the 8 quantum bits that let a candidate taken from it skip the parameter
  memory.
- The slice's utilization: 54.75% on the head's RTL (run r84; release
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
- Clock arrival across both levels: 138.6 ps at SS and 129.2 ps at FF on
  the head's RTL at both revisions (run r84), where each slice's own
  registers spread 95.5 ps at SS and up to 105.5 ps at FF, and slices 1 and
  3 end 38.5 and 21.7 ps after slice 0 at SS, because the alignment leaves
  them where their inputs would fall under the setup floor. Release 1.1 read 109.2 ps at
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
- A second build from synthesis does not always repeat the first. Run r81
  on a new machine repeated run r77's slice placement and tree exactly
  (-28.6 ps and -45.6 ps), but read -97.3 ps at global route where run r78
  read -87.5 ps, and its ECO stage added 9 hold buffers where run r79's
  added 6. Where the two parted was not traced. Run r84 repeated run r81's
  Rev A figures at every stage of both levels.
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
