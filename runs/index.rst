Ilion-RM run records
====================

1. Run table
------------

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the SS corner with 5% derates and the setup
uncertainty, from the flow's own report unless the row says otherwise. A dash
means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - sector_engine
     - synthesis, ANGLE_BINS 8
     - 113,066
     - --
     - --
     - --
     - --
     - --
     - 15,090
   * - r02
     - sector_engine
     - synthesis, ANGLE_BINS 6
     - 100,445
     - --
     - --
     - --
     - --
     - --
     - 13,683
   * - r03
     - sector_engine
     - synthesis, ANGLE_BINS 6, ABC for area
     - 109,960
     - --
     - --
     - --
     - --
     - --
     - 14,257
   * - r04
     - ilion_rm
     - synthesis, engines as black boxes
     - 37,715
     - --
     - --
     - --
     - --
     - --
     - 5,200
   * - r05a
     - sector_engine
     - detailed placement, before area pass
     - about 125,000
     - -330
     - -558.5
     - not repaired
     - --
     - --
     - --
   * - r05b
     - sector_engine
     - detailed placement, after area pass
     - 79,531
     - -125
     - -5.4
     - -1 (not repaired)
     - --
     - --
     - 10,762 (synthesis)
   * - r06
     - ilion_rm
     - global placement
     - 37,715 and 8 engines
     - -98
     - -0.8
     - --
     - 36% of tiles (placer estimate)
     - --
     - 5,200 (synthesis)

   * - r07
     - sector_engine
     - synthesis after area pass and timing fixes
     - 75,763
     - --
     - --
     - --
     - --
     - --
     - 11,179

   * - r08
     - sector_engine
     - detailed placement after RTL timing fixes
     - 73,115
     - +2.0
     - 0
     - -1.0 (not repaired)
     - --
     - --
     - 11,179 (synthesis)

   * - r09
     - sector_engine
     - GDS, views, whole sign-off run
     - 79,424 placed
     - -32.5 (extracted)
     - -0.29
     - -0.6 (FF)
     - 0
     - 0
     - 12,221 (cells and banks)

   * - r10
     - ilion_rm
     - placement and trial clock trees
     - top and 8 engines
     - -89 before the RTL change, +1.8 after (ideal clock)
     - --
     - --
     - --
     - --
     - --

   * - r11
     - ilion_rm
     - clock tree, global routing stopped (GRT-0116)
     - 56,184 top cells and 8 engines
     - -191 (after the tree)
     - -63.4
     - +15 (margin)
     - 1 track (M2)
     - --
     - --

   * - r12
     - ilion_rm
     - clock tree and global routing; detailed routing stopped by a restart
     - 8 engines and the top
     - +0.2 (after the tree, flow SDC); -76.8 at global route (scan input)
     - -0.16
     - +15 (margin)
     - 0
     - --
     - --

   * - r13a
     - sector_engine
     - rebuilt to GDS and views, whole sign-off run
     - 79,566 placed
     - -27.8 (extracted)
     - -0.24
     - -10.1 (FF)
     - 0
     - 0
     - 12,222 (cells and banks)

   * - r13b
     - sector_engine
     - repair on the routed database (beside the chain)
     - 258 added, 140 resized
     - +2.1 (extracted)
     - 0
     - +13.0 (FF)
     - --
     - 1,186 router violations
     - --

   * - r13c
     - ilion_rm
     - clock tree, global routing; detailed routing stopped out of memory
     - 8 engines and the top
     - -86.0 (after the tree, flow SDC, scan inputs); -95.4 at global route (func SDC, scan inputs)
     - -0.27 (after the tree)
     - +15 (margin)
     - 0
     - 73 router violations
     - --

   * - r14a
     - sector_engine
     - rebuilt with repair margins, GDS and views, whole sign-off run
     - 80,548 routed
     - +15.4 (extracted)
     - 0
     - -2.0 (FF)
     - 0
     - 0
     - 12,281 (cells and banks)

   * - r14b
     - sector_engine
     - repair on the routed database (beside the chain)
     - 4 added
     - -23.6 (extracted)
     - -0.03
     - met (FF)
     - --
     - 0
     - --

   * - r14c
     - ilion_rm
     - chains by clock gate; clock tree, global routing, detailed routing
     - 49,922 at global route
     - -2.8 (after the tree), +0.9 (global route)
     - 0 (global route)
     - +15 (margin)
     - 0
     - 0 (31 passes); final report -50.0 setup, -5.7 hold
     - --

   * - r15a
     - sector_engine
     - rebuilt from synthesis, GDS and views, whole sign-off run
     - 83,144 routed
     - -7.1 (extracted)
     - -0.02
     - +11.0 (FF)
     - 0
     - 0
     - 12,361 (cells and banks)

   * - r15b
     - sector_engine
     - repair on the routed database (beside the chain)
     - 4 added
     - -30.6 (extracted)
     - -0.27
     - +11.1 (FF)
     - --
     - 0
     - --

   * - r15c
     - ilion_rm
     - narrow grid stacks, chains ending on reset flops; routed, GDS, whole sign-off run
     - 64,060 at global route
     - -59.9 (extracted)
     - -0.20
     - -11.2 (SS), -9.4 (FF)
     - 0
     - 0 (9 passes); sign-off DRC passes
     - 184,755 (with the engines)

   * - r16a
     - sector_engine
     - replicated decrement enable; rebuilt from synthesis, GDS, views (80 ps input ramp), whole sign-off run
     - 75,733 synthesized
     - +26.3 (extracted)
     - 0
     - +8.2
     - 0
     - 0 (7 passes); sign-off DRC passes
     - 12,199 (cells and banks)

   * - r16b
     - ilion_rm
     - balanced clock branches and engine pins, new grid; routed, GDS, whole sign-off run
     - 50,199 (top cells)
     - -61.4 (extracted)
     - -1.65
     - -32.0 (SS), -28.0 (FF)
     - 0
     - 0 (12 passes)
     - --

   * - r16c
     - sector_engine_eco
     - ECO stage on the routed r16a engine: 123 cells added, 12 removed, 0 moved; whole sign-off run
     - 123 added
     - -20.9 (extracted)
     - -0.16
     - +8.1
     - --
     - 0; sign-off DRC passes
     - --

   * - r17a
     - sector_engine
     - repair stage on the routed r16a engine: scan_en input buffer swapped to SLVT, no route; whole sign-off run
     - 75,733 synthesized
     - +26.3 (extracted)
     - 0
     - +8.2
     - 0
     - 0; sign-off DRC passes
     - 12,199 (cells and banks)

   * - r17b
     - ilion_rm
     - repair stage on the routed r16b top; stopped with EST-0104 before repair_design
     - --
     - -61.4 (before repair)
     - --
     - -32.3 (before repair)
     - 0
     - --
     - --

   * - r18a
     - sector_engine
     - repair stage again with the reordered router start (same result as r17a); whole sign-off run, SIGNOFF PASS
     - 75,733 synthesized
     - +26.3 (extracted)
     - 0
     - +8.2
     - 0
     - 0; sign-off DRC passes
     - 12,199 (cells and banks)

   * - r18b
     - sector_engine_eco
     - ECO stage with a 25 ps margin on its Vt swap: 123 cells added, 12 removed, 0 moved, 29 resized; whole sign-off run, SIGNOFF PASS
     - 123 added
     - +8.6 (extracted)
     - 0
     - +8.1
     - --
     - 0; sign-off DRC passes
     - --

   * - r18c
     - ilion_rm
     - repair stage on the routed r16b top; GRT-0703 twice in setup repair, then buffers kept: 615 cells added, 36 resized, 61 Vt swapped; incremental route stopped after DRT-1231 restarts, no database
     - 615 added
     - +10.0 (before route)
     - 0
     - +5.0 (before route)
     - 0
     - --
     - --

   * - r19a
     - ilion_rm
     - repair stage with the rebuilt engine views, the engines' early derate and the clock ECO after hold repair; stopped before detailed route, since the ECO's buffer bypass left hold at -24.0 ps
     - 1,129 added
     - +10.0 (before route)
     - 0
     - -24.0 (before route)
     - --
     - --
     - --

   * - r19b
     - ilion_rm
     - clock ECO before the repairs (976 hold buffers); every wire destroyed before the incremental global route ended, which stopped with GRT-0232
     - 1,116 added
     - +10.0 (before route)
     - 0
     - +8.0 (before route)
     - GRT-0232
     - --
     - --

   * - r19c
     - ilion_rm
     - as r19b, wires destroyed after the incremental global route; full detailed route, 10 passes; whole sign-off run, SIGNOFF FAIL (setup and slew)
     - 51,322 placed (1,116 added)
     - -27.3 (extracted)
     - -0.117
     - passes
     - 0
     - 0; sign-off DRC passes
     - 184,925 (engines included)

   * - r19d
     - ilion_rm_eco
     - r19c top with the ECO engine's views and GDS; whole sign-off run, SIGNOFF FAIL (setup, slew, one LVS short)
     - --
     - -27.3 (extracted)
     - -0.117
     - passes
     - --
     - sign-off DRC passes; LVS 1 short
     - --

   * - r20a
     - ilion_rm
     - closure stage with the keep-out over the engines' outlines: 116 Vt twins, 3 slew splits, 172 nets out of the outlines; incremental detailed route stopped with DRT-1231 and was stopped after the retry's first pass
     - 3 added
     - +5.6 (extracted, before route)
     - 0
     - +4.8 (before route)
     - --
     - 46,728 after pass 1
     - --

   * - r20b
     - ilion_rm
     - as r20a, every wire routed again from the guides; stopped after 56 passes with 18 shorts against the keep-out, which is then turned off
     - 3 added
     - +5.6 (extracted, before route)
     - 0
     - +4.8 (before route)
     - --
     - 18
     - --

   * - r21a
     - sector_engine
     - rebuilt from a clean checkout to its views and repair stage; route, timing, views and repair repeat r16 and r18; whole sign-off run SIGNOFF PASS
     - 75,733
     - +26.3 (extracted)
     - 0
     - +8.2
     - --
     - 0
     - 22,161

   * - r21b
     - sector_engine_eco
     - ECO stage with the engine kept inside its abstract (2 base nets moved out of the strip), route 1,256 to 0 violations in 4 passes; whole sign-off run SIGNOFF PASS
     - 123 added
     - +7.5 (extracted)
     - 0
     - +8.1
     - --
     - 0
     - 22,161

   * - r21c
     - ilion_rm
     - rebuilt from a clean checkout through global routing; detailed route not started
     - 49,523 placed
     - -66.6 (global route, scan_out[0])
     - -0.097
     - +15.0
     - none, 847,789 um
     - --
     - --

   * - r22a
     - sector_engine
     - second rebuild from a clean checkout to its views; route, timing, views and repair repeat r21; whole sign-off run SIGNOFF PASS
     - 75,733
     - +26.3 (extracted)
     - 0
     - +8.2
     - --
     - 0
     - 22,161

   * - r22b
     - sector_engine_eco
     - ECO stage in the second rebuild, route 1,256 to 0 violations in 5 passes; whole sign-off run SIGNOFF PASS
     - 123 added
     - +7.5 (extracted)
     - 0
     - +8.1
     - --
     - 0
     - 22,161

   * - r22c
     - ilion_rm
     - second rebuild through detailed routing and the final report, 0 violations in 10 passes; repair stage started, not finished in this run
     - 65,275 instances (15,744 taps)
     - -31.5 (flow's extraction)
     - -1.285
     - -59.7
     - none, 847,789 um
     - 0
     - 184,977 (engines included)

   * - r23a
     - ilion_rm
     - repair stage on the r22 route with the far-leaf port branches; route of every wire 0 violations in 10 passes; extracted: port registers to +148.7 ps, hold -18.5 ps
     - 753 added
     - +4.5 (estimate); -81.9 on scan_out[1], flow SDC (extracted)
     - --
     - -18.5 (extracted)
     - --
     - 0
     - --

   * - r23b
     - ilion_rm
     - closure stage: 27 Vt twins, 5 slew splits, port branches sized on the extraction (+148.7 to +50.9 ps), 42 hold buffers; incremental route stopped (1,469 violations after 2 passes), then every wire routed again, 0 violations in 10 passes
     - 47 added, 3 removed
     - +13.3 (estimate)
     - --
     - +5.0 (estimate)
     - --
     - 0
     - --

   * - r23c
     - ilion_rm, ilion_rm_eco
     - whole sign-off runs of the closed top; base run stopped by the kernel for memory after 15 checks; ECO top: setup, hold, port skew and LVS pass, clock-pin slew (171.55 ps, 1 pin) and final-netlist gate simulation (third random initialisation) fail
     - --
     - passes (signoff slack)
     - --
     - passes
     - --
     - see record
     - --

   * - r24a
     - ilion_rm
     - whole sign-off run of the r23 layout, alone, with the ring monitor fixed: SIGNOFF OPEN, 27 passed, open only on the clock-pin slew and slew rows; gate-level simulation passes
     - --
     - +9.1 (signoff slack)
     - --
     - +5.5
     - --
     - see record
     - --

   * - r24b
     - ilion_rm
     - touch pass of the closure stage on its extraction: 34 slew splits within 15% of the limit, lane_valid_q on a clock buffer of its own, 5 hold buffers; five trials before it; route of every wire 0 violations in 9 passes
     - 40 added
     - +9.07 (estimate)
     - --
     - +5.55 (estimate)
     - --
     - 0
     - --

   * - r24c
     - ilion_rm, ilion_rm_eco
     - whole sign-off runs of the touched top: setup, port skew, clock-pin slew, gate simulation, DRC, LVS and IR pass; hold -9.0 ps at FF (2 endpoints) and slew 324.1 ps (1 pin) fail in both
     - --
     - +12.4 (signoff slack)
     - --
     - -9.0
     - --
     - 0
     - --

   * - r25a
     - ilion_rm
     - probe of the incremental detailed route on the closed top: one net's wire destroyed, 1,058 violations after the first pass (360 M1 and 693 M2 metal spacing), the same with the fillers removed; all but two on clock nets with the tree's non-default rule (303 of the 322 ruled nets)
     - --
     - --
     - --
     - --
     - --
     - 1,058
     - --

   * - r25d
     - ilion_rm
     - the same probe with the non-default rules cleared from the 322 ruled nets: 6 violations after the first pass, all on the rerouted net, in 14 minutes (26 before)
     - --
     - --
     - --
     - --
     - --
     - 6
     - --

   * - r25b
     - ilion_rm
     - trim stage: RVT twins of the two hold paths' launch registers and one buffer, an SLVT twin of the slew pin's driver, every wire kept
     - 4 swapped
     - +12.40 (sign-off extraction)
     - --
     - +2.18
     - --
     - --
     - --

   * - r25c
     - ilion_rm, ilion_rm_eco
     - whole sign-off runs of the trimmed top: ilion_rm SIGNOFF PASS (29 passed); ilion_rm_eco SIGNOFF OPEN (28 passed, open only on its two 'tool:' rows)
     - --
     - +12.4 (signoff slack)
     - --
     - +2.2
     - --
     - 0
     - --

   * - r26a
     - ilion_rm
     - synthesis and placement of the top mended for a count restart and overlapping resets (record r26), new build folder, placement estimate at SS before the tree
     - 43,827 (top logic)
     - -57.09
     - -2.73
     - --
     - --
     - --
     - 184,755

   * - r27a
     - ilion_rm
     - synthesis and placement of the top with the sorter's rank over four cycles (record r27), placement estimate at SS before the tree
     - 39,009 (top logic)
     - -39.56
     - -1.48
     - --
     - --
     - --
     - 184,151

   * - r27b
     - ilion_rm
     - tree step and global route of the r27 placement, after the repair of that stage (flow SDC)
     - 7,050 + 1,226 hold buffers
     - -10.69 (scan_out[0])
     - --
     - +15.00
     - 0
     - --
     - --

   * - r27c
     - ilion_rm
     - detailed route and final report of the r27 top (flow SDC, flow extraction), before its repair stage; 79 slew pins over
     - --
     - -36.18
     - -0.35
     - -29.33
     - --
     - 0
     - --

   * - r27d
     - ilion_rm
     - repair stage of the r27 top (165 slew buffers, setup repair, 773 hold buffers, route of every wire); timing from the closure stage's sign-off extraction with the repair SDC
     - --
     - -10.71
     - -0.06
     - -42.33
     - --
     - 0
     - 185,282

   * - r28a
     - ilion_rm
     - closure stage's main pass on the r27 top (151 Vt twins, port branch resized, route of every wire, 0 violations after 8 passes); timing from the touch pass's sign-off extraction with the repair SDC
     - 9 added, 2 removed
     - -1.17
     - -0.00
     - +3.93
     - --
     - 0
     - 185,284

   * - r28b
     - ilion_rm
     - closure stage's touch pass (61 slew splits, 2 clock-pin buffers, 1 hold buffer, route of every wire, 0 violations after 9 passes); timing from the trim stage's sign-off extraction with the repair SDC
     - 64 added
     - -0.42
     - -0.00
     - +2.07
     - --
     - 0
     - 185,293

   * - r28c
     - ilion_rm
     - trim stage (2 Vt twins, no wire moved): setup by the launch register's SLVT twin, one engine input's slew by its driver's
     - 2 swapped
     - +4.81
     - 0
     - +2.07
     - --
     - 0
     - 185,293

   * - r28d
     - ilion_rm
     - whole sign-off run of the trimmed top, ended after its LVS check (machine out of memory); SIGNOFF FAIL on port skew (54.2 ps) and IR drop (2.35%); timing from the slack check's reports
     - --
     - +4.8
     - 0
     - +1.2
     - --
     - not run
     - 185,293

   * - r29a
     - ilion_rm
     - root stage, first form: all 56 root buffers moved off the edge rows, stream 13 gate fed by a buffer of its own, incremental route with the non-default rules cleared (0 violations after 3 passes); timing from the trim stage's sign-off extraction with the repair SDC; dropped (engine clock pins up to 48 ps earlier)
     - 56 moved, 1 added
     - -10.50
     - --
     - -51.76
     - --
     - 0
     - --

   * - r29b
     - ilion_rm
     - root stage, second form: heads kept, the same feed buffer (0 violations after 3 passes); the trim stage stopped at a hold endpoint of -0.10 ps; dropped
     - 48 moved, 1 added
     - -0.30
     - --
     - -4.79
     - --
     - 0
     - --

   * - r29c
     - ilion_rm
     - root stage as kept: 48 trim and delay buffers moved, stream 13 gate swapped to its SLVT twin, 49 nets routed incrementally (0 violations after 2 passes, 12 min); timing from the trim stage's sign-off extraction with the repair SDC
     - 48 moved, 1 swapped
     - -0.30
     - --
     - +1.55
     - --
     - 0
     - 185,294

   * - r29d
     - ilion_rm
     - trim stage (3 Vt twins, no wire moved), engine inputs held to 36 ps of setup
     - 3 swapped
     - +4.94
     - 0
     - +1.55
     - --
     - 0
     - 185,294

   * - r29e
     - ilion_rm
     - whole sign-off run of ilion_rm on the r29 top: SIGNOFF PASS, 29 checks; IR drop 1.38%, port skew 51.7 ps; hold +0.3 ps at FF
     - --
     - +4.9
     - 0
     - +1.6
     - --
     - 0
     - 185,294

   * - r29f
     - ilion_rm
     - whole sign-off run of ilion_rm_eco on the same layout: SIGNOFF OPEN, 28 checks passed, open on the frozen check and its goal ('tool:' rows); hold +0.3 ps at FF
     - --
     - +4.9
     - 0
     - +1.6
     - --
     - 0
     - 185,294

Cell counts are the synthesis report's, buffers and ties included. Area is the
cell area including the six SRAMs of an engine (2,064 um2).

2. Records
----------

The records below give the cause and the decision of each run.

- *r01 to r03: first synthesis of the sector engine* (r01_engine_synthesis.rst)
- *r04: first synthesis of the top level* (r04_top_synthesis.rst)
- *r05: first placements of the sector engine* (r05_engine_placement.rst)
- *r06: first placement of the top level* (r06_top_placement.rst)
- *r07: engine area pass and RTL timing fixes* (r07_engine_rtl_fixes.rst)
- *r08: placement of the engine after the RTL timing fixes* (r08_engine_placement_fixed.rst)
- *r09: first full pass of the sector engine* (r09_engine_first_pass.rst)
- *r10: top placement and trial clock trees* (r10_top_trial_tree.rst)
- *r11: first pass of the top level, to global routing* (r11_top_first_pass.rst)
- *r12: top clock structure, placement spread and routing* (r12_top_clock_and_route.rst)
- *r13: both levels rebuilt, the top routed, whole sign-off* (r13_second_pass.rst)
- *r14: third pass, engine margins, one reset flop, chains by clock gate* (r14_third_pass.rst)
- *r15: fourth pass, narrow grid stacks, chains ending on reset flops* (r15_fourth_pass.rst)
- *r16: fifth pass, replicated decrement enable, balanced top branches, new top grid* (r16_fifth_pass.rst)
- *r17: repair stages in the chain, Vt swap of the engine's scan_en buffer* (r17_routed_repair.rst)
- *r18: both engines signed off, the top's repair stage to its route* (r18_top_repair.rst)
- *r19: the top's repair with the views fix, the clock ECO and a full reroute* (r19_top_closure.rst)
- *r20: the top's closure ECO and the engine's keep-out beside its core* (r20_top_closure_eco.rst)
- *r21: both levels rebuilt from a clean checkout, the ECO engine inside its abstract* (r21_rebuild.rst)
- *r22: second rebuild from a clean checkout, the top through detailed routing* (r22_rebuild.rst)
- *r23: port registers on a branch of their own, the top's repair and closure* (r23_top_closure.rst)
- *r24: ring bench start, touch pass of the closure stage* (r24_top_touch.rst)
- *r25: trim stage, the last hold and slew misses by Vt twins* (r25_top_trim.rst)
- *r26: top mended for a count restart and overlapping resets, new layout* (r26_top_restart_reload.rst)
- *r27: the sorter's rank over four cycles, the mended top laid out again* (r27_top_rank.rst)
- *r28: closure and trim of the new top, sign-off of both revisions* (r28_top_closure.rst)
- *r29: clock root off the edge rows, port gate twin, sign-off of both revisions* (r29_top_root.rst)
