# Ilion-RM

Ilion-RM is the road manager of a second-stage muon trigger. It receives
drift-tube hits on sixteen 32-bit streams and muon candidates two per cycle,
fits each candidate inside its road with a Legendre vote over the drift
circles, settles hits that two close muons share, and sends the fitted
tracks out sorted by sagitta. Eight copies of one hardened partition, the
sector engine (`sector_engine`, six `fakeram7_256x32` hit banks each), do the
fitting under the top level (`ilion_rm`). The design is built on the ASAP7
PDK for `clk_core` at 1,040 ps (24 times the 40.079 MHz bunch clock).

<img src="runs/ilion_rm_routed.png" width="360" alt="routed top level">

The routed top level after its repair stage (run r19), shown with its
routing congestion: eight engines in two rows of four, with the top's logic
in the band between the rows and its ports on the west, north, east and
south edges. The engine's own pictures are in runs/.

## Status

The design is not signed off. Both engine revisions are: the whole
sign-off runs of run r18 give SIGNOFF PASS on `sector_engine` (29 checks
passed) and on `sector_engine_eco` (29 checks passed, frozen and
equivalence among them). Run r21 rebuilt both engines from a clean
checkout of commit 19b15dc in an empty build folder: the base engine
repeated the route, timing and views of r18, and the ECO engine now keeps
its wires inside the engine's abstract. Their whole sign-off runs of r21
give SIGNOFF PASS again (27 and 28 checks passed; the lock check was not
applicable in that clone), and scan shift and
four-state simulation pass on both netlists.

The top's last whole sign-off run is that of run r19 (flow of commit
40985d7), SIGNOFF FAIL with two misses:

- setup at SS: -27.3 ps on 18 of 17,101 endpoints (-0.117 ns in all), from
  the hit router's stream counters across the band to the clock control's
  quiet counters;
- slew: 3 pins over at every corner, `u_hit_router/wire17071/A` at
  393.4 ps (limit 320 ps) and `u_sector5/hit_data[58]` at 87.9 ps (the
  views' limit is 80 ps).

Hold, port skew and the clock-pin slew pass at every corner, and IR drop,
DRC, LVS, routing, equivalence and the other checks pass (record
runs/r19_top_closure.rst).

Run r20 added a closure stage after the top's repair stage. On the
extracted r19 route it took the setup estimate to +5.6 ps by 116 faster
Vt twins and
split the three slow wires with a buffer each, but its route did not end:
with the engines' outlines kept out it stopped at 18 shorts after 56
passes. The same run found the cause of the ECO top's LVS short: the
engine's abstract leaves 1.08 um beside its core open, the top routes
there, and the ECO engine's route had put wires there too. The ECO stage
now keeps the engine inside its abstract (record
runs/r20_top_closure_eco.rst). The closure stage now swaps the twins by
odb, which keeps their wires, and routes only the split nets (commit
371d7e4); it has not yet run.

The r20 and r21 databases were lost with their machines. Run r22 rebuilt
the design once more from a clean checkout of commit a4dfab2: both engine
revisions repeat r21 to the figure and pass their whole sign-off runs,
scan shift and four-state simulation again, and the top is routed with
0 violations in 10 passes (record runs/r22_rebuild.rst).

Run r23 (flow of commit 3dfec77, in the r22 build folder) took that top
through the repair stage, with port registers moved onto a clock branch of
their own, and through the closure stage, whose every wire was routed
again with 0 violations. Whole sign-off runs of both top revisions were
started on it (record runs/r23_top_closure.rst):

- `ilion_rm_eco` (the same top layout with the ECO engine merged):
  setup (+9.1 ps) and hold (+5.5 ps) pass at every corner in both
  modes, port skew, DRC, IR drop and routing pass, and the LVS short of
  r19 is gone; slack and lvs now fail only because their pending rows are
  stale. Slew misses by 69.6 ps on one wire (two pins at SS).
  Two new misses: clock-pin slew at TT, 171.55 ps on
  `u_hit_router/g_sector[4].g_lane[0].lane_valid_q` (limit 60 ps), a
  register that the tree builder left on the net of leaf buffers that the
  port branch shortened; and gate-level simulation of the final netlist,
  which fails every test with the third random initialisation ("ring
  output byte outside a frame" at cycle 26), while the synthesized
  netlist passes. The cause of the second has not been found.
- `ilion_rm`: the sign-off process was stopped by the kernel for memory
  after 16 minutes, with both top runs, CI and the DRC windows on the
  machine at once. The checks that ended before (lock, size, placement,
  design, structure, crossings, grid, equivalence, parasitics, corners,
  slack, bench, coverage, power, macros) give the same results as the ECO
  top's; the run has not been repeated.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. Rows marked r23 come from the r22 build folder taken through the
flow of commit 3dfec77. Rows marked r21 come from a rebuild of commit 19b15dc (flow of
commit 5dad5c9) in an empty build folder, whose engine figures the
rebuild of run r22 (commit a4dfab2) repeated, rows marked r19 from the flow
of commit 40985d7 (records in commit 682d7fa), rows marked r18 from the flow of commit 632e230, whose
engine results the r19 flow reproduced, and rows marked r16 from the flow
of commits 3fb6ce8 and 0223799 (sign-off figures in
runs/signoff.csv). The testbench, mutant and coverage
figures come from the CI run of commit 0223799. A dash means that the
figure does not exist yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r21: 27, lock not applicable in that clone) | r18, r21, whole run |
| Engine setup, func, SS, extracted | 0 ps | +26.3 ps | r18, r21, signoff slack |
| Engine hold | 0 ps | +8.2 ps | r18, r21, signoff slack |
| Engine slew | 320 ps | passes at every corner after a Vt swap (r16: 330.4 ps on 1 pin at SS) | r18, signoff electrical |
| Engine DRC, LVS, router violations | none | passes, passes, 0 | r18, signoff drc, lvs, routing |
| Engine static IR drop | 0.6% | 0.34% | r16, signoff ir |
| Engine power, workload, TT | -- | 55.7 mW (24.3 mW standard cells) | r16, signoff power |
| Engine clock slew | 60 ps | passes | r16, signoff clocks |
| Engine cells | 152,000 | 75,733 synthesized | r16, signoff size |
| Engine die area | 22,400 um2 | 22,161 um2 | r16, signoff goals |
| Engine scan chains | 4 on clk_core | shift simulation passes (1,946 and 1,947 flops) | r16, r21, scan-shift-engine |
| Four-state simulation, final netlists | no unknown control output | engine and top pass | r19, four-state-engine, four-state-top |
| Top scan chains | 4 on clk_core, 1 on clk_ring, 32 engine chains | shift simulation passes | r19, scan-shift-top |
| Top sign-off verdict | SIGNOFF PASS | not signed off: the whole run of r23 was stopped for memory after 15 checks (slack failing only on its stale pending row); the same layout with the ECO engine fails clock-pin slew and final-netlist gate simulation (r19: SIGNOFF FAIL, 26 checks passed) | r23, whole runs |
| Top setup, func, SS, extracted | 0 ps | +9.1 ps, passes at every corner in both modes (r19: -27.3 ps) | r23, signoff slack of ilion_rm_eco |
| Top hold | 0 ps | +5.5 ps, passes at every corner (r19: +6.1 ps) | r23, signoff slack of ilion_rm_eco |
| Top slew | 320 ps; 80 ps at engine inputs | 389.6 ps at `wire19924/A` and 321.4 ps at `u_hit_ingest/_0831_/A` at SS (1 pin at TT and FF); r19: 3 pins, 393.4 ps | r23, signoff electrical of ilion_rm_eco |
| Top port skew | 52 ps | passes at every corner (ECO top; closure estimate +50.9 ps at FF) | r23, signoff clocks of ilion_rm_eco |
| Top clock slew, TT | 60 ps | 171.55 ps at `u_hit_router/g_sector[4].g_lane[0].lane_valid_q` (1 of 7,826 pins) | r23, signoff clocks of ilion_rm_eco |
| Top static IR drop | 1.9% | 1.54% (VDD) | r19, signoff ir |
| Top LVS, routing | clean | passes (r23 ECO top: LVS clean with the ECO engine merged) | r19, r23, signoff lvs, routing |
| Top detailed routing | no violation | 0 after 10 passes (every wire routed again in the closure stage) | r23 |
| Top global routing overflow | none | none, 852,797 um | r16 |
| Channels between engines | at most 12 um | 11.070 um | r19, check-utilization |
| SLVT share, whole design | at most 32% | 20.03% | r19, check-slvt |
| Top DRC | no class beyond a stock block's | passes | r19, signoff drc |
| IR shares added | 2.5% | 1.87% (engine 0.34%, top 1.54%) | r19, check-ir-share |
| Flat timing, whole hierarchy | 0 ps | setup -27.3 ps (func SS); hold -1.8 ps (SS) and -0.9 ps (FF) on one endpoint each, both modes; shift setup met | r19, flat-timing |
| Idle standard-cell power | 15% of full load | 4.35% (8.86 of 203.79 mW, typical corner) | r19, idle-power |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (base); 77 (ECO, run conflict) | engine testbenches |
| Top pair interval, slowest sector | 72 cycles | 66 | top testbench, run workload |
| Gate-level runs | all pass | engine passes (r18); top: the final netlist fails all 11 tests with the third random initialisation (ring output byte outside a frame, cycle 26), the synthesized netlist passes (r23, ECO top; r19 passed) | signoff gatesim |
| Mutants, engine | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | CI of commit 0223799 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | CI of commit 0223799 |
| Coverage, engine and top | 90% of lines and branches | passes | CI of commit 0223799 |
| ECO engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, with the engine inside its abstract (r18: 29 passed) | r21, whole run of sector_engine_eco |
| ECO cells added or moved | 400 | 123 added, 0 moved (12 removed, 29 resized) | r18, r21, signoff frozen of sector_engine_eco |
| ECO engine setup, func, SS | 0 ps | +7.5 ps (r18: +8.6 ps, before the keep-out) | r21, signoff slack of sector_engine_eco |
| ECO engine hold | 0 ps | +8.1 ps | r18, r21, signoff slack of sector_engine_eco |
| ECO engine scan chains | 4 on clk_core | shift simulation passes (1,946 and 1,947 flops, 7,787 in all) | r18, r21, scan-shift-engine of the ECO revision |
| ECO engine four-state simulation | no unknown control output | passes | r18, r21, four-state-engine of the ECO revision |
| ECO top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 23 passed: clock-pin slew (1 pin) and gate simulation of the final netlist fail, slack and lvs fail only on stale pending rows (the LVS short of r19 is gone), slew open on its pending row, frozen and its goal open (tool) | r23, whole run of ilion_rm_eco |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table
  (doc/), with the reviews of the changed plan and of the changed ECO.
- RTL of both levels, frozen at commit cd03830 with two changes for a
  reason from a report, the reference model and the two self-checking
  testbenches.
- Constraints for both levels in the `func` and `shift` modes.
- Engine, base revision: SIGNOFF PASS in its whole run (r18, and again
  in r21 from a clean checkout). Its scan shift and four-state checks pass
  (r16, r21).
- Engine, ECO revision: SIGNOFF PASS in its whole run (r18, and again in
  r21 with the engine kept inside its abstract), with 123 cells added and
  none moved. Its scan shift and four-state checks pass (r18, r21).
- Top: repair stage on the routed top, with the clock change on the port
  registers and the ring's slow clock pins and a route of every wire (r19,
  r23), and the closure stage after it (Vt twins, slew splits, port
  branches sized on the extraction, hold repair, a route of every wire;
  r23). In r23 setup, hold and port skew pass in the whole runs.
  Hold, port skew, clock-pin slew, IR drop, DRC, LVS, routing, rtl,
  equivalence, gatesim, power, grid, SDC and mutant checks pass in its
  whole run. Its scan shift, four-state, SLVT, channel, IR share and idle
  power checks pass (r19).
- Power note (doc/power.rst) for the base revision.
- ECO revision: patch in eco/, ECO benches (lock, design and bench run in
  CI), the ECO stage on the routed engine (`make eco-engine`), its views
  and the frozen top merged with them (`make eco-top`).
- The difference between flat hold timing and hold through the engine's
  views: cause found, views now written before any timing, and an early
  derate on the engines in the top's repair (integration notes, section
  8). Flat hold went from -43.8 ps to -1.8 ps (r19).
- The project's own checks exist as make targets and have each been seen to
  fail on a bad input.

Open (each miss with its figure in signoff/pending):
- Top whole sign-off (r23): the base top's run was stopped by the kernel
  for memory and must be repeated alone; the ECO top's run on the same
  layout failed the two items below, and its slack and lvs items failed
  only on pending rows that no longer apply (now removed).
- Top clock-pin slew (r23): 171.55 ps at TT on
  `u_hit_router/g_sector[4].g_lane[0].lane_valid_q`, a register on the
  net of leaf buffers behind `wire12410`. The clock ECO moves such
  registers to a leaf only where its placement estimate reads the pin over
  60 ps; the closure stage, which reads the extraction, should do the same.
- Top gate-level simulation (r23): the final netlist fails all 11 tests
  with the third random initial state (ring output byte outside a frame
  at ring cycle 26); the synthesized netlist passes, and r19's final
  netlist passed. Cause not found; an untested lead is the ring's reset
  synchronizer and four output registers, which the repair stage's ring
  leaves step hangs one clock buffer deeper than the rest of the ring.
- Port registers: the r23 top passes port skew through a branch of its own
  for the hit ingest's far clock leaves, sized by the closure stage on the
  extraction (+50.9 ps at FF against 52 ps). The clock ECO chose that
  branch on placement estimates that were 138 ps off; the lasting fix is a
  balanced branch for the hit ingest's port registers in the tree step.
- Top slew (r23): `wire19924/A` at 389.6 ps at SS (384 ps at TT and FF)
  and `u_hit_ingest/_0831_/A` at 321.4 ps at SS, against 320 ps. The
  closure stage split the five pins its report read on the repair
  stage's extraction, but the route of every wire after it made these.
- Flat timing (r19): the same setup miss, and hold -1.8 ps at SS and
  -0.9 ps at FF on one endpoint each; not rerun on the r23 top.
- ECO top: its frozen check and the goal on added and moved cells stopped
  in r19 because its database is the base top's byte for byte; they are
  pending with a 'tool:' reason, and cmp of the two databases and netlists
  stands in. Its own checks (`make checks-eco`), the ECO revision's power
  figures and `make views` have not been run.
- The base engine has two nets (`u_writer/net11141`, `u_writer/net11158`)
  whose M3 wires pass the abstract's obstruction by 0.03 to 0.07 um. The
  top's DRC and LVS with the merged GDS passed in r19; a top wire beside
  them would not be seen by the top's router.
- Release 1.0: the r22 and r23 runs are a rebuild from a clean checkout
  taken stage by stage across two sessions (about 4 h 50 min to the top's
  route, 2 h for the repair stage, 1 h 30 min for the closure); the whole
  sign-off runs of both top revisions and `signoff run --release` remain.
- Cell counts are 3.0 times (engine) and 2.4 times (top) the plan's first
  estimates; the estimates are corrected in the specification.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the engine, the top |
| tb/ | Reference model and the testbenches of both levels |
| doc/ | Specification, interface, integration notes, design review |
| constraints/ | SDC files per level and mode |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks, CI targets |
| signoff/ | Sign-off configurations; the limits files are the specification's |
| designs/ | Design descriptions read by the sign-off command |
| scripts/ | Floorplan check, netlist post-processing and the project's own checks |
| runs/ | Run table, run records and layout pictures |

## Tools and commands

The project needs the `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, the
ASAP7 platform, Verilator, Python 3 and GNU Make. The test command, which
`.ci/run` calls, is

    make ci

It runs the lock, design, testbench, mutant and coverage checks of both
levels, the lock, design and testbench checks of both ECO configurations,
the engine through placement with its early and floorplan checks (scan
chains included), and the top's synthesis with its early checks. It took
20 minutes on 15 cores in a clean clone with an empty HOME (commit
5dad5c9), 32 minutes on the slower machine of run r21 (commit
8aa0f33), and 27 minutes beside a running top route (commit 259620d).

    make signoff

rebuilds both levels and both revisions to GDS, runs the whole sign-off of
each configuration (`sector_engine`, `ilion_rm`, `sector_engine_eco`,
`ilion_rm_eco`) and then the project's own checks on both revisions
(`make checks`, `make checks-eco`). It takes several hours and also needs
Icarus Verilog and OpenSTA. A finished sign-off run leaves a stamp, so a
second `make signoff` resumes after the last finished run. `make views`
collects the hand-off views of both revisions under `build/handoff/`.

Stages can be run alone: `make synth-engine`, `make floorplan-engine`,
`make place-engine`, `make early-engine`, `make check-engine`,
`make cts-engine`, `make grt-engine`, `make route-engine`,
`make final-engine`, `make views-engine`, `make repair-engine`,
`make synth-top`, `make floorplan-top`, `make place-top`, `make early-top`,
`make cts-top`, `make grt-top`, `make route-top`, `make final-top`,
`make repair-top`, the ECO stages `make eco-source`, `make eco-synth-engine`,
`make eco-engine`, `make views-engine-eco`, `make eco-top`, the sign-off
runs `make signoff-engine`, `make signoff-top`, `make signoff-engine-eco`,
`make signoff-top-eco`, and the checks `make scan-shift-engine`,
`make scan-shift-top`, `make four-state-engine`, `make four-state-top`,
`make flat-timing`, `make check-utilization`, `make check-slvt`,
`make check-ir-share`, `make idle-power`. The repair stages write flow
variants of their own (`repair`), from which the views, the ECO stage and
`make signoff` start.
Each stage runs again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.
