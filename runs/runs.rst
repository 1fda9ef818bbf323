Runs
====

Every run that decided something, at the slow corner in functional mode with
5% OCV and 30 ps of setup uncertainty, with ideal clocks up to placement and
the built tree after it. Hold is read at the slow corner up to placement and
at the fast corner (FF) once a run has a clock tree. Areas are standard cells
with taps, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - top, stand-in slice view
     - first top RTL
     - global route
     - -185.2
     - -8,169
     - 0.17
     - 0
     - not run
     - not read
     - r01_top_place_standin.rst
   * - r02
     - slice
     - first slice RTL
     - detailed placement
     - -700.1
     - -2,669,539
     - not read
     -
     - not run
     - 6,786
     - r02_r03_slice_place.rst
   * - r03
     - slice
     - d0300f1
     - detailed placement
     - -205.6
     - -543,694
     - not read
     -
     - not run
     - 6,638
     - r02_r03_slice_place.rst
   * - r04
     - top, views of r03
     - d0300f1
     - global route
     - -122.4
     - -7,771
     - 49.3
     - 0
     - not run
     - not read
     - r04_top_place.rst
   * - r05
     - slice, enlarged outline
     - ab59274
     - detailed placement
     - -110.3
     - -65,971
     - not read
     -
     - not run
     - 6,580
     - r05_r06_place.rst
   * - r06
     - top, views of r05
     - ab59274
     - global route
     - -88.1
     - -3,025
     - 47.3
     - 0
     - not run
     - not read
     - r05_r06_place.rst
   * - r07
     - slice, CI flow
     - 0008a0a
     - detailed placement
     - -31.5
     - -3,515
     - not read
     -
     - not run
     - 6,801
     - r07_slice_place.rst
   * - r08
     - top, views of r07
     - 969c166
     - global route
     - -1,864.2
     - -2,213,938
     - 60.4
     - 0
     - not run
     - not read
     - r08_top_place.rst
   * - r09
     - top, views of r07
     - af60461
     - placement
     - -37.6
     - -186.5
     - 55.1
     -
     - not run
     - not read
     - r09_top_place.rst
   * - r10
     - slice, clock tree to GDS
     - 0008a0a (flow 0c71baa)
     - GDS
     - -67.5
     - -4,672
     - -30.8 (FF)
     - 0
     - 0 router markers
     - 7,035 with fill excluded
     - r10_slice_route.rst
   * - r11
     - slice, whole sign-off run
     - 0008a0a (flow 0c71baa)
     - sign-off
     - -67.5
     - -4,680
     - -30.8 (FF)
     - 0
     - DRC and LVS pass
     - 6,982 (sign-off's cell area)
     - r11_slice_signoff.rst
   * - r12
     - top, views of r10
     - 3df7338 (flow 0c71baa)
     - global route
     - -163.0
     - -3,172
     - 13.4 (FF)
     - 0
     - not run
     - not read
     - r12_top_route.rst
   * - r13
     - slice, structure, crossings and gate simulation
     - 0008a0a (flow 0c71baa)
     - sign-off, three checks
     - -67.5
     - -4,680
     - -30.8 (FF)
     - 0
     - not run
     - not read
     - r13_slice_recheck.rst
   * - r14
     - slice, clean rebuild to GDS, ECO trials
     - 0008a0a (flow c937f5e)
     - GDS
     - -67.5
     - -4,672
     - -30.8 (FF)
     - 0
     - 0 router markers
     - 7,035 with fill excluded
     - r14_slice_rebuild.rst
   * - r15
     - top, views of r10
     - 3df7338 (flow 8889cbd)
     - GDS
     - -238.3
     - -3,154
     - 1.0 (FF)
     - 0
     - 0 router markers
     - not read
     - r15_top_route.rst
   * - r16
     - slice of r14, whole sign-off run
     - 0008a0a (configuration 35aa0ab)
     - sign-off
     - -67.5
     - -4,680
     - -30.8 (FF)
     - 0
     - DRC and LVS pass
     - not read
     - r16_slice_signoff.rst
   * - r17
     - top of r15, whole sign-off run
     - 3df7338 (configuration 2f47f90)
     - sign-off
     - -212.5
     - -2,563
     - -13.5 (FF)
     - 0
     - DRC passes, LVS fails
     - 2,436 (sign-off's cell area)
     - r17_top_signoff.rst
   * - r18
     - both levels, flat timing, clock arrival, scan shift
     - layouts of r14 and r15
     - own checks
     - -169.7 (flat)
     - -27,340 (flat)
     - -50.4 (FF, flat)
     -
     - not run
     - not read
     - r18_flat_timing.rst
   * - r19
     - top, views of r10
     - 3df7338 (flow a9e2833)
     - GDS and sign-off in part
     - -92.1 (sign-off)
     - not read
     - -1.2 (FF, sign-off)
     - 0
     - 0 markers, DRC passes, LVS fails
     - not read
     - r19_top_route.rst
   * - r20
     - slice, clean build
     - 146f2c3 (flow daf7242)
     - GDS and views
     - -63.6
     - -29,548
     - 12.5
     - 0
     - 0
     - 7,321 (cells and taps)
     - r20_slice_place.rst, r20_slice_route.rst
   * - r21
     - top, views of r20
     - 146f2c3 (flow a9e2833)
     - placement
     - -4.9
     - -19.5
     - 49.6
     -
     - not run
     - not read
     - r21_top_place.rst
   * - r22
     - top, routed views of the current slice
     - 146f2c3 (flow 289dd09)
     - detailed route, stopped at 5 markers
     - +5.1 (global route)
     - 0 (global route)
     - -17.4 (FF, global route)
     - 0
     - 5 router markers, not converging
     - not read
     - r22_top_route.rst
   * - r23
     - slice, routed slice of r20
     - 146f2c3 (flow dde9583)
     - ECO stage, route stopped
     - -63.6 extracted, +10.1 after the repair (before the route)
     - -65,992 extracted, none after the repair
     - 12.5 (FF, extracted)
     -
     - route stopped, 3,944 markers after its first pass
     - not read
     - r23_slice_eco.rst
   * - r24
     - slice, two clock tree trials on r20's placement
     - 146f2c3
     - global route, before its repair
     - -125.0 (trial 2, global route); -44.6 and -49.2 after repair
     - -6,233 and -10,057 after repair
     - 8.7 (FF, trial 1)
     - not read
     - not run
     - not read
     - r24_slice_tree.rst
   * - r25
     - slice, routed slice of r20
     - 146f2c3 (flow daf7242)
     - partial sign-off
     - -63.6 (sign-off)
     - -29,040 (sign-off)
     - 1.7 (FF, sign-off)
     - 0 (r20)
     - 0 markers (r20)
     - not read
     - r25_slice_signoff.rst
   * - r26
     - slice, trial for S1 and S3
     - trial RTL, not landed
     - detailed placement
     - -1,173.2
     - -2,506,573
     - not read
     -
     - not run
     - 9,828 (cells and taps)
     - r26_slice_flags_trial.rst
   * - r27
     - slice, trial for S6 and B3
     - trial RTL, not landed
     - detailed placement
     - -928.0
     - -2,080,034
     - not read
     -
     - not run
     - 7,615 (cells and taps)
     - r27_slice_pass_trial.rst
   * - r28
     - slice, clean build
     - B3 fix
     - detailed placement
     - -42.7
     - -3,893
     - not read
     -
     - not run
     - 7,028 (cells and taps)
     - r28_slice_place.rst
   * - r29
     - top, routed views of the current slice
     - 146f2c3 (flow 47d49ef)
     - GDS and sign-off
     - -61.0 (sign-off)
     - -715, outputs -870 (sign-off)
     - +3.8 (FF, sign-off)
     - 0
     - 0 markers, DRC and LVS pass
     - 2,775 (cells, check_layout.tcl)
     - r29_top_route.rst
   * - r30
     - slice, routed slice of r20
     - 146f2c3 (flow 697025f)
     - ECO stage and final database, partial sign-off
     - +9.7 (extracted, one corner a session)
     - 0
     - 6.7 (FF, extracted)
     - 0 (r20)
     - no wire changed (0 of 62,958 nets)
     - 7,321 (cells and taps, as r20)
     - r30_slice_eco.rst
   * - r31
     - slice, clean build
     - 22e8378 (B3; flow b0ec28d, ECO 2c62944)
     - final database, GDS, whole sign-off
     - +10.1 (sign-off, after the ECO stage; -48.5 routed before it)
     - 0
     - 7.3 (FF, sign-off)
     - 0
     - 0 markers, DRC and LVS pass
     - 7,336 (cells and taps, sign-off)
     - r31_slice_route.rst
   * - r32a
     - slice, clean build
     - background pass of S6 (this revision)
     - detailed placement
     - -22.3
     - -2,331
     - not read
     -
     - not run
     - 7,425 (cells and taps)
     - r32_slice_rtl_trial.rst
   * - r32b
     - slice, trial for S3 and S1
     - trial RTL, not landed
     - detailed placement
     - -244.0
     - -590,853
     - not read
     -
     - not run
     - 8,642 (cells and taps)
     - r32_slice_rtl_trial.rst
   * - r34
     - slice, Rev B round 1 trial on a copy of r31's final slice
     - B3 (22e8378)
     - Rev B round 1, final database, GDS, whole sign-off
     - +10.1 (1,066.667 ps; -34.2 before the round)
     - 0 (-9,899 before)
     - 8.2 (FF)
     - 0
     - DRC and LVS pass; sign-off fails rtl (B3 layout) and record
     - 7,336 (cells and taps, unchanged by swaps)
     - r34_slice_revb_trial.rst
   * - r34
     - top, Rev B round 1 swaps on a copy of r29's top with the r34 slice's views
     - B3 slice views, top RTL of r29
     - Rev B round 1 swap session, not routed
     - -36.9 (1,066.667 ps; -105.3 before the round)
     - -70.6 (-3,251 before)
     - 9.3 (FF)
     - 0
     - not run
     - not read
     - r34_slice_revb_trial.rst
   * - r35
     - both levels, hand-off views of Rev A
     - layouts of r31 (slice) and r29 (top)
     - hand-off views but the block's GDS, load checks
     - -78.8 (top on r31's slice views), +10.1 (slice)
     - not read
     - -0.6 (FF, top on r31's slice views), +7.3 (FF, slice)
     -
     - not run
     - not read
     - r35_handoff_reva.rst
   * - r36
     - both levels, bench, coverage and mutants
     - this revision, bench of 08f711c
     - mutants (no flow stage)
     - not run
     - not run
     - not run
     -
     - not run
     - not read
     - r36_bench_mutants.rst
   * - r37
     - top, drop with the slices' current
     - layout of r29 (slice views of r20)
     - power and drop analysis on copies, and trials of the grid
     - not read
     - not read
     - not read
     -
     - not run
     - not read
     - r37_top_ir_slices.rst
   * - r33
     - top, routed views of run r31's slice
     - this revision's top RTL (flow a055bbe)
     - GDS, ECO stage and sign-off without DRC
     - +7.2 (sign-off, ``scan_out[7]``)
     - 0
     - -0.8 (FF, sign-off, one shift path)
     - 0
     - 0 markers, LVS passes, DRC not run
     - 2,589 (cells, check_layout.tcl)
     - r33_top_route.rst
   * - r38
     - slice
     - frozen RTL (d0aea77)
     - GDS, ECO stage, sign-off
     - +10.1 (-91.6 routed, before the ECO stage)
     - 0
     - +6.8 (FF)
     - 0
     - 0 markers, DRC and LVS pass
     - 7,832 (cells and taps)
     - r38_slice_route.rst
   * - r39
     - slice, clock tree with each memory clock pin at the leaf level, on r38's placement
     - frozen RTL (d0aea77)
     - global route and its repair
     - -52.2 (-81.4 in r38)
     - -27,215
     - +18.8 (FF)
     - 0
     - not run
     - 7,808 (cells and taps)
     - r39_slice_tree.rst
   * - r41
     - slice, Rev B round 1 on run r38 (1,066.667 ps)
     - frozen RTL (d0aea77)
     - ECO round, GDS, sign-off
     - +9.2 (-34.2 before the round)
     - 0
     - +6.7 (FF)
     - 0
     - 0 markers, DRC and LVS pass
     - 7,778 (cells, sign-off)
     - r41_slice_revb_round1.rst
   * - r40
     - top, routed views of run r38's slice
     - frozen RTL (d0aea77)
     - GDS, ECO stage, sign-off
     - +5.0 (-131.0 routed, before the ECO stage)
     - 0
     - +1.2 (FF)
     - 0
     - 0 markers, DRC and LVS pass
     - 2,594 (cells, check_layout.tcl)
     - r40_top_route.rst
   * - r43
     - top, routed views of run r38's slice, reset bound from the pin
     - frozen RTL (d0aea77)
     - GDS, ECO stage, sign-off
     - +5.0 (-131.0 routed, before the ECO stage)
     - 0
     - +1.2 (FF)
     - 0
     - 0 markers, DRC and LVS pass
     - 2,594 (cells, check_layout.tcl)
     - r43_top_reset.rst
   * - r44
     - top, Rev B round 1 on run r43 (1,066.667 ps)
     - frozen RTL (d0aea77)
     - ECO round, GDS, sign-off
     - +10.0 (-33.1 before the round)
     - 0
     - +10.8 (FF)
     - 0
     - DRC and LVS pass (sign-off)
     - 2,594 (cells, check_layout.tcl)
     - r44_revb_top_round1.rst
   * - r46
     - slice, timing-driven placement without the placer's kept repair (two trials), from r38's scan database
     - frozen RTL (d0aea77)
     - repair and detailed placement (r46a), repair stage stopped (r46b)
     - -555.0 (r46a, after the repair stage; r38 -19.2)
     - -2,298,156 (r46a)
     - not read
     -
     - not run
     - 7,370 (cells and taps after detailed placement, r46a; r38 7,425)
     - r46_slice_gplace_keep.rst
   * - r47
     - slice, scan chains stitched again after the tree in falling order of clock arrival, on r38's placement
     - frozen RTL (d0aea77)
     - global route and its repair
     - -152.1 (r38 -81.4)
     - -93,660
     - -66.3 (FF, bank 11's memory clock net detoured)
     - 0
     - not run
     - 7,792 (cells and taps)
     - r47_slice_restitch.rst
   * - r48
     - slice, scan chains stitched again after the tree in arrival groups taken by place, on r38's placement
     - frozen RTL (d0aea77)
     - global route, stopped during hold repair
     - -122.4 (after setup repair at global route; r38 -71.9)
     - not read
     - -178.0 (FF, at the start of hold repair, bank 3's memory clock net)
     - 0
     - not run
     - 7,592 (cells and taps after the hold stage; r38 7,622)
     - r48_slice_restitch_groups.rst
   * - r49
     - top, bench and mutants at both periods with the strengthened bench
     - frozen RTL (d0aea77), bench of 403fbd2
     - bench, coverage and mutants (no flow stage)
     - not run
     - not run
     - not run
     -
     - not run
     - not read
     - r49_bench_mutants.rst
   * - r50
     - both levels and revisions, ``make signoff`` on a clean clone whose sources are those of commit 78192fb (in progress)
     - frozen RTL (d0aea77)
     - both levels and revisions built; SIGNOFF PASS at both slice revisions and the Rev A top
     - slice +10.1 (as r38), top +7.2, Rev B top -3.5 after its round (SIGNOFF FAIL esch_revb on slack)
     - 0
     - slice +6.8, top +10.3 (FF)
     - 0
     - passes in the three sign-off runs
     - 7,832 (slice)
     - r50_make_signoff.rst
   * - r51
     - top, slice clock branches aligned at SS and FF by threshold swaps and slice 0's scan output repaired by sizing, on r43's routed database (trial, branch s13-clk)
     - frozen RTL (d0aea77)
     - ECO stage and final database; sign-off ``--only slack,clocks,electrical,routing``
     - +5.1
     - 0
     - +1.2
     - 0
     - not run
     - not read
     - r51_top_clock_align.rst
   * - r52
     - slice, waiting for tokens (review case S1) alone: leaf bit cleared a cycle after the bank write, woken by the background pass (trial, branch s13-s1)
     - trial RTL (ac1d1e8), bench of a107161
     - global route (r52e)
     - -42.7 (placement), -92.1 (global route)
     - -22,204 (placement), -133,558 (global route)
     - +9.2 (FF, global route)
     - 0
     - not run
     - 7,833 at global route
     - r52_slice_s1_trial.rst
   * - r53
     - slice, revocable clears in the activation buffer, held commands and a predicted candidate for the background pass (review case S3 alone; trial, branch s13-s3)
     - trial RTL (9e6d5da)
     - global route (r53c)
     - -23.2 (placement), -105.3 (global route)
     - -2,231 (placement), -19,428 (global route)
     - -4.7 (FF, global route)
     - 0
     - not run
     - 7,582 placed, 8,000 at global route
     - r53_slice_s3_trial.rst
   * - r54
     - slice, detoured memory clock nets routed again as the ECO stage's first session, on r38's routed database (trial, branch s13-memclk)
     - frozen RTL (d0aea77)
     - ECO stage, stopped in the incremental detailed route
     - not read
     - not read
     - not read
     - not run
     - 47 to 49 router markers, 45 of them between wires the session left alone
     - not read
     - r54_slice_memory_clock.rst
   * - r55
     - top, Rev B round 2 on run r50's top: long nets of paths under the setup margin routed again on M4 to M7
     - frozen RTL (d0aea77)
     - Rev B round 2 and final database; sign-off ``--only`` slack, clocks, electrical, routing, frozen, equiv, lvs and others
     - +10.4 (1,066.667 ps; -3.5 after round 1)
     - 0
     - +10.3
     - not run
     - not run (router markers 0 on the round's nets)
     - not read
     - r55_revb_top_round2.rst
   * - r56
     - both levels and revisions, ``make signoff`` on a clean clone of commit 5b10951 (release 1.0), with run r50's slice and Rev A top databases kept by their stamps
     - frozen RTL (d0aea77)
     - sign-off of every level and revision; SIGNOFF PASS esch_slice, esch_slice_revb, esch and esch_revb; own checks fail as listed
     - slice +10.1, Rev B slice +9.2, top +7.2, Rev B top +10.4
     - 0
     - slice +6.8, Rev B slice +6.7, top +10.3, Rev B top +10.3 (FF)
     - 0
     - passes in all four sign-off runs
     - 7,832 (slice)
     - r56_make_signoff.rst
   * - r57
     - slice, waiting for tokens and the activation buffer together, with design review rows V1 to V16 fixed and the state bank hashed (bench only, branch ``s14-rtl``)
     - commit 95e7a7e
     - bench at seeds 0 and 1 and both periods, seed sweep and four-state run; sign-off ``--only`` design, bench, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r57_slice_s1_s3_rtl.rst
   * - r58
     - slice views timed again with derates over the input slew; the top's build repeated from one database; trial top on the new views (branch ``s14-views``)
     - frozen RTL (d0aea77)
     - views of run r38's slice; top from synthesis to GDS and Rev B's rounds on it; sign-off ``--only`` slack, parasitics, clocks, electrical; flat timing (passes at both revisions) and clock check
     - +3.0 (flat +1.3)
     - 0
     - +9.1 (flat +2.0)
     - 0
     - not run (router markers 0)
     - 7,832 (slice)
     - r58_slice_views_derates.rst
   * - r59
     - slice bench and model for the joined waiting and activation buffer rules (branch ``s14-tb``), run on the RTL of branch ``s14-rtl``
     - commits 013dc01, 598108f, 95e7a7e
     - bench at seeds 0 to 9 and both periods, fault cases; sign-off ``--only`` design, bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r59_bench_s1_s3.rst
   * - r60
     - slice, fixes to the joined waiting and activation buffer RTL on the revised bench (branch ``s14-rtl2``): held clears dropped from the search stages and the candidate queue, dead owners handed over with strays behind them, and the prefetch's burst headroom after a parameter write (bench only)
     - commit a74ae6b
     - bench at seeds 0 and 1 and both periods, seeds 2 to 9 of one_busy, one_frame, one_bank and token_wakeup; sign-off ``--only`` design, bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r60_slice_s1_s3_fixes.rst
   * - r61
     - both levels and revisions, ``make handoff`` on release 1.0's final databases
     - frozen RTL (d0aea77)
     - 22 views a revision with their manifest; every load check passes
     - as r56
     - as r56
     - as r56
     - 0
     - as r56
     - 7,832 (slice)
     - r61_handoff_release.rst
   * - r62
     - slice, closure of the revised bench on the joined waiting and activation buffer RTL: short prepared owners at the head handed over at a turn's end, a parameter memory map that spreads stepping offsets, fast E-CIDs near their head length kept in the search, and saturated packet counts kept in the round (bench only)
     - commit ba9ff61
     - bench at seeds 0 and 1 and both periods, seeds 2 to 9 of one_busy, one_frame, one_bank and token_wakeup, one_busy at seeds 10 to 39, seed sweep, four-state run; sign-off ``--only`` design, bench, coverage, and design, bench of the top
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r62_slice_s1_s3_closure.rst
   * - r63
     - slice, the reference model's token lower bound with the smaller rate and burst of a parameter write from its transfer until a turn after its answer, and two fault cases for parameter writes (bench only)
     - commit a74ae6b
     - bench at seeds 0 and 1 and both periods, seven fault cases, seeds script at 2 seeds; sign-off ``--only`` design, bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r63_bench_token_bound.rst
   * - r64
     - slice, clock balance stage after the tree (branch ``s15-cts``)
     - frozen RTL (d0aea77)
     - global route
     - -92.6
     - -91,984
     - 19.6
     - 0
     -
     -
     - r64_slice_clock_balance.rst
   * - r65
     - both levels and revisions, ``make signoff`` on a clean clone of commit fabecbc (release 1.1)
     - frozen RTL (d0aea77)
     - SIGNOFF PASS at all four; flat timing passes at both revisions; clock arrival spread, slice utilization and two bench rates fail as listed
     - +3.0 (top), +10.1 (slice)
     - 0
     - +9.1 (top), +6.8 (slice)
     - 0
     - 0
     - 7,832 (slice)
     - r65_make_signoff.rst
   * - r66
     - slice
     - joined S1 and S3 RTL of run r60 (1b20855)
     - detailed placement (chain limit raised to 601 outside the repository, since 4,806 scan flops do not fit 8 chains of 600)
     - -170.8
     - -282,928
     -
     -
     -
     - 8,070 (placed)
     - r66_slice_s1_s3_placed.rst
   * - r67
     - slice, the joined S1 and S3 RTL with its wide compares and matches registered a cycle ahead (wake check, answer E-CID, queue head, banks and memories of the read port users, parameter write matches), paid for by flops taken out of the configuration, the leaf read copy, the write-back entries and the pass's write queue
     - commit b94ff10
     - detailed placement, 4 threads (start 9a9b41b placed with the chain limit raised outside the repository)
     - -17.2
     - -1,333
     -
     -
     -
     - 7,989 (placed)
     - r67_slice_s1_s3_timing.rst
   * - r68
     - top, ``make handoff HANDOFF_REV=a`` on run r58's trial top with release 1.0's slice
     - frozen RTL (d0aea77)
     - 22 views with the block's setup and hold derated over the input slew; every load check passes
     -
     -
     -
     -
     -
     -
     - r68_handoff_block_views.rst
   * - r69
     - slice, the first mend of the token cap, the short turns and the refills of alternating E-CIDs
     - commit 4c0c246
     - detailed placement, 4 threads (chains balanced over the limit)
     - -59.4
     - -54,143
     -
     -
     -
     - 7,856 (placed)
     - r69_slice_mended_rtl.rst
   * - r69
     - slice, the same with the pop's hold and the parameter write off the long paths and free write-back entries taking the arriving word
     - commit 2725a4c
     - detailed placement, 4 threads
     - -26.2
     - -8,402
     -
     -
     -
     -
     - r69_slice_mended_rtl.rst
   * - r69
     - slice, the head's RTL with the prefetch head offered while its refill is added
     - commit db54a9a
     - detailed placement, 4 threads
     - -19.3
     - -1,972
     -
     -
     -
     - 7,565 (placed)
     - r69_slice_mended_rtl.rst
   * - r69
     - slice, the head's RTL through the tree, routing and the ECO stage
     - commit db54a9a
     - final database, GDS and views, 4 threads (detailed route and ECO stage 12)
     - +9.5
     - 0
     - +9.2
     - 0
     - 0
     - 7,985
     - r69_slice_mended_rtl.rst
   * - r70
     - top on run r69's slice views, first build
     - commit 8eda161
     - final database and GDS, 8 threads
     - -6.7
     - -6.7
     - +10.1
     - 0
     - 0
     - 2,570
     - r70_make_signoff.rst
   * - r70
     - top, the slice alignment after the setup swaps with a setup floor; make signoff on both levels and revisions
     - commit 31ada71
     - sign-off: esch_slice and esch PASS, Rev B slice fails port register skew
     - +5.9
     - 0
     - +10.1
     - 0
     - 0
     - 2,570
     - r70_make_signoff.rst
   * - r71
     - slice, ECO stage with port register branch swaps
     - commit 164330a
     - final database and views, ECO stage at 4 threads
     - +9.5
     - 0
     - +9.2
     - 0
     - 0
     - 7,985
     - r71_slice_port_skew.rst
   * - r72
     - make signoff on both levels and revisions, the slice rebuilt from its ECO stage
     - commit 164330a
     - sign-off: all four levels PASS; flat timing -7.6 ps (Rev A) and -10.8 ps (Rev B) at SS
     - +9.5
     - 0
     - +9.2
     - 0
     - 0
     - 7,985
     - r72_make_signoff.rst
   * - r74
     - bench probe, one-frame workloads of review case S3, 24 runs
     - commit 18c70e7
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - r74_one_frame_bounds.rst
   * - r75
     - slice trial, clock gates on a buffer of their own, from run r73's placed slice
     - commit f1b9d88 with a trial change of the tree stage, not kept
     - global route
     - -88.9
     -
     - +4.4
     - 0
     -
     -
     - r75_slice_gate_trunk_trial.rst
   * - r73
     - slice from synthesis, make signoff (stopped after the top build)
     - commit f1b9d88
     - slice ECO stage: slice sign-off fails on the workload goal (0.999)
     - +10.1
     - 0
     - +7.4
     - 0
     - 0
     - 7,908
     - r73_make_signoff.rst
   * - r73
     - top on run r73's slice views
     - commit f1b9d88
     - top ECO stage
     - +8.5
     - 0
     - +13.4
     - 0
     - 0
     - 
     - r73_make_signoff.rst
   * - r76
     - slice, guess of the head with the push
     - commit 0c93fc3
     - placement, stopped
     - -82.4
     - -33,479
     - 
     - 
     - 
     - 
     - r73_make_signoff.rst
   * - r77
     - slice, guess with the pop as the last select, make signoff
     - commit 7aa2931
     - placement, continued in run r78
     - -28.6
     - -416
     - 
     - 
     - 
     - 
     - r78_slice_eco_route.rst
   * - r78
     - slice, make signoff continuing run r77
     - commit ad960e0 (RTL 7aa2931)
     - ECO stage, stopped on 49 router markers
     - +10.0
     - 0
     - +4.8
     - 0
     - 0 after detailed route
     - 
     - r78_slice_eco_route.rst
   * - r79
     - slice, make signoff continuing run r78
     - commit 45ba2f1 (RTL 7aa2931)
     - SIGNOFF PASS esch_slice and esch_slice_revb
     - +10.0
     - 0
     - +10.9
     - 0
     - 0
     - 7,964
     - r79_make_signoff.rst
   * - r79
     - top on run r79's slice views
     - commit 45ba2f1
     - ECO stage (routed -144.0 ps, -30.9 ps hold)
     - -2.3
     - 
     - -1.8
     - 0
     - 0
     - 
     - r79_make_signoff.rst
   * - r80
     - top mutants with the enqueue case
     - commit 09198da
     - mutants 28 of 30, 16 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - r80_bench_mutants.rst
   * - r81
     - slice from an empty folder, make signoff
     - commit 8e99e46 (RTL 7aa2931)
     - SIGNOFF PASS esch_slice and esch_slice_revb
     - +10.0
     - 0
     - +10.5
     - 0
     - 0
     - 7,927
     - r81_make_signoff.rst
   * - r81
     - top on run r81's slice views
     - commits 8e99e46 and 1e72026
     - SIGNOFF PASS esch (Rev B top not built)
     - +4.0
     - 
     - +9.6
     - 0
     - 0
     - 
     - r81_make_signoff.rst
   * - r82
     - slice, range check on every decision (trial)
     - branch from commit d1dbbe7
     - global route
     - -133.2
     - 
     - +15.3
     - 0
     - not run
     - 
     - r82_token_floor_trial.rst
   * - r83
     - bench, enqueue_race nested in search_race
     - commit cecd9f1
     - CI pass; the run fails a prefetch that keeps the old head length
     - 
     - 
     - 
     - 
     - 
     - 
     - r83_enqueue_race.rst
   * - r84
     - slice from an empty folder, make signoff
     - commits e0e4656 and 9bedb2f (RTL 7aa2931)
     - SIGNOFF PASS esch_slice and esch_slice_revb
     - +10.0
     - 0
     - +10.5
     - 0
     - 0
     - 7,927
     - r84_make_signoff.rst
   * - r84
     - top on run r84's slice views, Rev B in two rounds
     - commits e0e4656 and 9bedb2f
     - SIGNOFF PASS esch and esch_revb
     - +4.0 (Rev B +2.7)
     - 
     - +9.6 (Rev B +10.2)
     - 0
     - 0
     - 
     - r84_make_signoff.rst
   * - r85
     - slice, tokens and deficit floor mend (branch tokens-floor)
     - commit bca0934
     - detailed placement; bench passes
     - -12.2
     - -451.5
     - 
     - 
     - not run
     - 
     - r85_token_floor_mend.rst
