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

The routed top level after its closure stage (run r24), shown with its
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

The top is not signed off. Its last whole sign-off runs are those
of run r24 (flow of commit aec9054, bench of commit dca66cf), on the top
after its closure stage with the new touch pass. `ilion_rm` gives
SIGNOFF FAIL with 27 checks passed and two misses, and `ilion_rm_eco`
(the same layout with the ECO engine merged) has the same two:

- hold at FF: -9.0 ps on 2 of 17,132 endpoints in both modes, the scan
  input `u_hit_router/_23034_/SI` behind `u_hit_router/g_stream[0].count[2]`
  (-12.0 ps in all);
- slew at SS: one pin over, `u_hit_ingest/_0838_/A` at 324.1 ps against
  320 ps.

Setup passes at every corner (+12.4 ps at SS), and port skew (44.5 ps
against 52 ps), clock-pin slew (55.6 ps against 60 ps), gate-level
simulation of both netlists, IR drop (1.43%), DRC, LVS, routing,
equivalence, mutants and the other checks pass. Both misses came with the
touch pass's route of every wire, which moves unchanged nets (record
runs/r24_top_touch.rst).

The top's history in brief: r19 was the first whole run of the repaired
top (setup -27.3 ps, 3 slew pins); r20 added the closure stage (Vt twins,
slew splits) and found the cause of the ECO top's LVS short; r22 rebuilt
the design from a clean checkout of commit a4dfab2; r23 put the hit
ingest's port registers on a clock branch of their own and ran the
closure stage with a route of every wire (setup +9.1 ps and hold +5.5 ps,
with a clock-pin slew miss, two slew pins and a gate-simulation miss);
r24 found the gate-simulation miss in the bench's ring monitor, which
judged the ring outputs before the ring reset had reached them, and added
the touch pass that fixed the clock-pin slew and the r23 slew pins. The
records of each are in runs/.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. Rows marked r24 come from the r22 build folder taken through the
flow of commit 3dfec77 and the touch pass of commit aec9054, rows marked
r23 from that folder through the flow of commit 3dfec77. Rows marked r21 come from a rebuild of commit 19b15dc (flow of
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
| Four-state simulation, final netlists | no unknown control output | engine and top pass | r19 (engine), r24 (top), four-state-engine, four-state-top |
| Top scan chains | 4 on clk_core, 1 on clk_ring, 32 engine chains | shift simulation passes | r24, scan-shift-top |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed; hold at FF (-9.0 ps, 2 endpoints) and slew (1 pin, 324.1 ps) fail (the r23 layout in run r24a: SIGNOFF OPEN, 27 passed, on the clock-pin slew and slew rows) | r24, whole run |
| Top setup, func, SS, extracted | 0 ps | +12.4 ps, passes at every corner in both modes (r23: +9.1 ps) | r24, signoff slack |
| Top hold | 0 ps | -9.0 ps at FF on `u_hit_router/_23034_/SI`, 2 of 17,132 endpoints; +0.6 ps at TT, +11.0 ps at SS (r23: +5.5 ps) | r24, signoff slack |
| Top slew | 320 ps; 80 ps at engine inputs | 324.1 ps at `u_hit_ingest/_0838_/A` at SS, the only pin over (r23: 389.6 ps, 2 pins) | r24, signoff electrical |
| Top port skew | 52 ps | 44.5 ps, passes at every corner | r24, signoff clocks |
| Top clock slew, TT | 60 ps | 55.6 ps, passes (r23: 171.55 ps on `lane_valid_q`, now on a clock buffer of its own) | r24, signoff clocks |
| Top static IR drop | 1.9% | 1.43% | r24, signoff ir |
| Top LVS, routing | clean | passes, with the ECO engine merged too | r24, signoff lvs, routing |
| Top detailed routing | no violation | 0 after 9 passes (every wire routed again in the touch pass) | r24 |
| Top global routing overflow | none | none, 852,797 um | r16 |
| Channels between engines | at most 12 um | 11.070 um | r24, check-utilization |
| SLVT share, whole design | at most 32% | 20.09% | r24, check-slvt |
| Top DRC | no class beyond a stock block's | passes | r24, signoff drc |
| IR shares added | 2.5% | 1.77% (engine 0.34%, top 1.43%) | r24, check-ir-share |
| Flat timing, whole hierarchy | 0 ps | hold -9.0 ps at FF in both modes (-12.0 ps in all); setup +5.2 ps at func SS, +353.2 ps in shift; hold +8.5 ps at SS | r24, flat-timing |
| Idle standard-cell power | 15% of full load | 4.35% (8.86 of 203.79 mW, typical corner) | r19, idle-power |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (base); 77 (ECO, run conflict) | engine testbenches |
| Top pair interval, slowest sector | 72 cycles | 66 | top testbench, run workload |
| Gate-level runs | all pass | engine passes (r18); top passes on the synthesized and final netlists with every initialisation (22 runs), after the bench fix of commit dca66cf | r24, signoff gatesim |
| Mutants, engine | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | CI of commit 0223799 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | CI of commit 0223799 |
| Coverage, engine and top | 90% of lines and branches | passes | CI of commit 0223799 |
| ECO engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, with the engine inside its abstract (r18: 29 passed) | r21, whole run of sector_engine_eco |
| ECO cells added or moved | 400 | 123 added, 0 moved (12 removed, 29 resized) | r18, r21, signoff frozen of sector_engine_eco |
| ECO engine setup, func, SS | 0 ps | +7.5 ps (r18: +8.6 ps, before the keep-out) | r21, signoff slack of sector_engine_eco |
| ECO engine hold | 0 ps | +8.1 ps | r18, r21, signoff slack of sector_engine_eco |
| ECO engine scan chains | 4 on clk_core | shift simulation passes (1,946 and 1,947 flops, 7,787 in all) | r18, r21, scan-shift-engine of the ECO revision |
| ECO engine four-state simulation | no unknown control output | passes | r18, r21, four-state-engine of the ECO revision |
| ECO top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed: the base top's hold (-9.0 ps) and slew (324.1 ps) misses fail, frozen and its goal open (tool) | r24, whole run of ilion_rm_eco |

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
  branches sized on the extraction, hold repair, a route of every wire,
  then a touch pass on its own extraction; r23, r24). In the whole runs of
  r24 setup, port skew, clock-pin slew, IR drop, DRC, LVS, routing, rtl,
  equivalence, gate-level simulation, power, grid, SDC and mutant checks
  pass. Its scan shift, four-state, SLVT, channel and IR share checks
  pass on the r24 top, and its idle power check passed in r19.
- Power note (doc/power.rst) for both revisions, on the top of run r16.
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
- Top hold (r24): -9.0 ps at FF on `u_hit_router/_23034_/SI` and one more
  endpoint, both modes. The touch pass repaired hold to at least +5.55 ps
  on its extraction, and its route of every wire then moved the path. A
  Vt twin of the path's buffer gains only 2.6 ps, so the fix needs a hold
  buffer and therefore a route.
- Top slew (r24): `u_hit_ingest/_0838_/A` at 324.1 ps at SS, against
  320 ps, on a net that the touch pass did not change (218.8 to 321.4 ps
  in the same way on `_0831_` in r23).
- Both misses come from routing every wire again after an edit, which
  moves the capacitance and clock arrivals of nets that were not changed.
  The incremental detailed route, which would keep those wires, reads
  1,692 violations after its first pass on this top (367 M1 metal
  spacing that does not fall), against 1,256 that fell to 0 on the
  engine. Finding that cause is the next step.
- Port registers: port skew passes (44.5 ps against 52 ps) through a
  branch of its own for the hit ingest's far clock leaves. The lasting fix
  is a balanced branch for those port registers in the tree step.
- Flat timing (r24): hold -9.0 ps at FF in both modes, the same miss as
  the sign-off's. Setup passes in every mode and corner, but at func SS
  flat timing reads +5.2 ps against +12.4 ps through the engine views, a
  difference of 7.2 ps whose cause has not been traced.
- ECO top: its frozen check and the goal on added and moved cells refuse
  a database that is the base top's byte for byte ("frozen.start is the
  final layout itself", again with signoff 1.6d in r24); they are pending
  with a 'tool:' reason, and cmp of the two databases and netlists stands
  in. Its own checks (`make checks-eco`), the ECO revision's power figures
  on the new top and `make views` have not been run.
- The base engine has two nets (`u_writer/net11141`, `u_writer/net11158`)
  whose M3 wires pass the abstract's obstruction by 0.03 to 0.07 um. The
  top's DRC and LVS with the merged GDS passed in r19; a top wire beside
  them would not be seen by the top's router.
- Release 1.0: the r22 to r24 runs are a rebuild from a clean checkout
  taken stage by stage across three sessions; `make signoff` from a clean
  checkout and `signoff run --release` remain.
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
`make repair-top`, `make closure-top`, the ECO stages `make eco-source`, `make eco-synth-engine`,
`make eco-engine`, `make views-engine-eco`, `make eco-top`, the sign-off
runs `make signoff-engine`, `make signoff-top`, `make signoff-engine-eco`,
`make signoff-top-eco`, and the checks `make scan-shift-engine`,
`make scan-shift-top`, `make four-state-engine`, `make four-state-top`,
`make flat-timing`, `make check-utilization`, `make check-slvt`,
`make check-ir-share`, `make idle-power`. The repair stages write flow
variants of their own (`repair`), and the top's closure stage another
(`closure`), from which the views, the ECO stages and `make signoff`
start.
Each stage runs again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.
