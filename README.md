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

The top level after its trim stage (run r29), shown with its placement
density: eight engines in two rows of four, with the top's logic in the
band between the rows and its ports on the west, north, east and south
edges. The engine's own pictures are in runs/.

## Status

The top's RTL was mended after its earlier layout was signed off: the
track sorter handles a restart of the count by `hit_bcr` in mid-period,
with its rank now over four entries per cycle, and the reload notice
survives a ring reset that overlaps the end of a core reset (records r26
and r27). *Ilion-RM Interface*, section 7.6, gives the leave cycles after
a restart, and a proof on the RTL shows that the sorter drops no track
under any pattern of restarts (`make prove-sorter`). The top was laid out
again from synthesis (r27) and taken through its repair, closure, root
and trim stages (r28, r29). The root stage moves the clock root's trim
and delay buffers off the edge rows and gives a far port gate its SLVT
twin, which mended the static IR drop and port skew misses of run r28.
The engine is unchanged, and its views and sign-off stand.

- `sector_engine`: SIGNOFF PASS, 29 checks passed (run r18), and again in
  run r21 from a clean checkout of commit 19b15dc (27 passed; the lock
  check was not applicable in that clone) and in run r26 from a rebuild
  of commit 1c5aac9 in an empty build folder (29 passed, the same
  figures).
- `sector_engine_eco`: SIGNOFF PASS, 29 checks passed (r18), 28 in r21
  with the engine kept inside its abstract, and 30 in run r26 from the
  rebuild (setup +7.5 ps, hold +8.1 ps, 123 cells added, none moved, as
  in r21).
- `ilion_rm`: SIGNOFF PASS in run r29, 29 checks passed: setup +4.9 ps at
  SS, hold +0.3 ps at FF (on `cand_data[38]` into the dispatcher), static
  IR drop 1.38% on VDD against 1.9%, port skew 51.7 ps against 52 ps, DRC
  and LVS clean.
- `ilion_rm_eco` (the same top layout with the ECO engine merged):
  SIGNOFF OPEN in run r29, 28 checks passed, with setup +4.9 ps and hold
  +0.3 ps at FF. The two open checks are the frozen check and its goal on
  added and moved cells, which refuse a layout that is the base top's
  byte for byte ('tool:' rows in signoff/pending; `cmp` of the two
  databases and netlists stands in). The ECO revision is therefore not
  signed off.
- The project's own checks pass on both revisions of the r29 top, flat
  timing included (each target of `make checks` run on its own, and `make
  checks-eco`). The sorter's drop proof was not run again, since the RTL
  is that of run r27.

Not yet done for release 1.0: `make signoff` from a clean checkout of the
release commit and `signoff run --release` on every configuration. The
r29 figures come from the build folder of runs r26 to r29, taken stage by
stage across four sessions: the engines rebuilt from commit 1c5aac9 in
an empty folder (r26), the top from synthesis at commit 2ad81bc (r27),
its closure stage at commit 1b98349 (r28) and its root and trim stages
at commit 61c263c (r29). A release run of `make signoff` on
commit f33162b (record r25) ended with its machine before the engine was
routed, and no figure here comes from it.

The top's history in brief: r19 was the first whole run of the repaired
top; r20 added the closure stage (Vt twins, slew splits); r23 put the hit
ingest's port registers on a clock branch of their own and routed every
wire again in the closure stage; r24 added the closure stage's touch pass;
r25 added the trim stage and signed off the earlier top RTL (setup +12.4
ps, hold +2.2 ps); r26 and r27 mended the RTL and laid the top out again;
r28 gave the trim stage setup by Vt twins; r29 added the root stage and
an engine input target to the trim stage. The records of each are in
runs/.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. Every top and ECO top row is of the new top layout (run r29: the
build folder of runs r26 to r29, top synthesized and routed at commit
2ad81bc, closure stage at commit 1b98349, root and trim stages at commit
61c263c; sign-off figures in runs/signoff.csv). The top's RTL is that of
commit 2ad81bc: its mutant and coverage rows come from the sign-off runs
of r29, and its proof row from r27. Engine rows marked r21 come from a
rebuild of commit 19b15dc (flow of commit 5dad5c9) in an empty build
folder, whose engine figures the rebuilds of runs r22 (commit a4dfab2)
and r26 (commit 1c5aac9) repeated, rows marked r18 from the flow of
commit 632e230, and rows marked r16 from the flow of commits 3fb6ce8 and
0223799. The engine's testbench, mutant and coverage figures come from
the CI run of commit 0223799. Figures in parentheses marked r25 are those
of the earlier top RTL's layout, signed off at commit 1fcbc3a.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r21: 27, lock not applicable in that clone; r26: 29, the same slack, IR and power figures from a rebuild of commit 1c5aac9) | r18, r21, r26, whole run |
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
| Four-state simulation, final netlists | no unknown control output | engine and top pass (top: 1,253 core cycles after reset, 0 with an unknown control output) | r19 and r29 (engine), r29 (top), four-state-engine, four-state-top |
| Top scan chains | 4 on clk_core, 1 on clk_ring, 32 engine chains | 1,954 flops on each clk_core chain, 111 on clk_ring (r27); shift simulation of the r29 top passes on all 37 chains with 0 mismatches (7,927 top scan flops, 7,787 in each engine) | r29, scan-shift-top |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r28: SIGNOFF FAIL on port skew and IR drop; r25, earlier top RTL: SIGNOFF PASS, 29 checks) | r29, whole run |
| Top setup, func, SS, extracted | 0 ps | +4.9 ps (`u_clock_control/g_sector[3].quiet_count[0]` to a hit router entry gate), passes at every corner in both modes (r25: +12.4 ps) | r29, signoff slack |
| Top hold | 0 ps | +0.3 ps at FF, +2.9 ps at TT, +1.6 ps at SS, each on `cand_data[38]` into `u_dispatcher/g_input[0].word[9]` (r28: +1.8 ps at FF; r25: +2.2 ps) | r29, signoff slack |
| Top slew | 320 ps; 80 ps at engine inputs | no pin over at any corner (worst 79.0 ps at `u_sector2/cand_data[118]`, SS; the trim stage took `u_sector6/bx_count[2]` from 82.0 to 76.4 ps) | r29, signoff electrical |
| Top port skew | 52 ps | 51.7 ps at func SS (`u_hit_ingest/restart`, 51.7 ps before the mean), 44.5 ps at TT, 40.2 ps at FF (r28: 54.2 ps, fails; r25: 44.5 ps) | r29, signoff clocks |
| Top clock slew, TT | 60 ps | 52.3 ps | r29, signoff clocks |
| Top static IR drop | 1.9% | 1.38% on VDD (9.65 mV at `engine_clock_7_0`, an engine chain head in the edge rows), 1.21% on VSS (r28: 2.35%, fails; r25: 1.43%) | r29, signoff ir |
| Top LVS, routing | clean | passes, both revisions | r29, signoff lvs, routing |
| Top detailed routing | no violation | 0 after 2 passes of the root stage's incremental route (49 nets; the closure stage's touch pass routed every wire, 0 after 9 passes, r28); the trim stage moves no wire | r29 |
| Top global routing overflow | none | none, 871,923 um, new layout (r16: none, 852,797 um) | r27 |
| Sorter drops under restarts | no drop with pairs 27 cycles apart | none: proved for every pattern of restarts (abc pdr, 547 s); at 23 cycles the proof fails, as it must | r27, prove-sorter |
| Channels between engines | at most 12 um | 11.070 um | r29, check-utilization |
| SLVT share, whole design | at most 32% | 20.16% (139,407 of 691,673 cells) | r29, check-slvt |
| Top DRC | no class beyond a stock block's | passes, both revisions (258 rules, 0 violations) | r29, signoff drc |
| IR shares added | 2.5% | 1.71% (engine 0.34%, top 1.38%) | r29, check-ir-share |
| Flat timing, whole hierarchy | 0 ps | passes in both modes at SS and FF: func SS setup +4.9 ps, hold +1.6 ps; func FF hold +0.3 ps (r28: fails at func SS) | r29, flat-timing |
| Idle standard-cell power | 15% of full load | 4.16% (8.46 of 203.35 mW, typical corner; top's own cells 5.37 of 9.05 mW) (r25: 4.27%) | r29, idle-power |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (base); 77 (ECO, run conflict) | engine testbenches |
| Top pair interval, slowest sector | 72 cycles | 66 | top testbench, run workload |
| Gate-level runs | all pass | engine passes (r18); top passes on the synthesized and final netlists with every initialisation (24 items), both revisions | r29, signoff gatesim |
| Mutants, engine | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | CI of commit 0223799 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 16 of 20 (17 of 20 at commit 0223799) | r29, signoff mutants (r27: the same) |
| Coverage, engine and top | 90% of lines and branches | passes (top: 99.9% of lines, 98.7% of branches) | CI of commit 0223799, r29 signoff coverage of the top |
| ECO engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, with the engine inside its abstract (r18: 29 passed) | r21, whole run of sector_engine_eco |
| ECO cells added or moved | 400 | 123 added, 0 moved (12 removed, 29 resized) | r18, r21, signoff frozen of sector_engine_eco |
| ECO engine setup, func, SS | 0 ps | +7.5 ps (r18: +8.6 ps, before the keep-out) | r21, signoff slack of sector_engine_eco |
| ECO engine hold | 0 ps | +8.1 ps | r18, r21, signoff slack of sector_engine_eco |
| ECO engine scan chains | 4 on clk_core | shift simulation passes (1,946 and 1,947 flops, 7,787 in all) | r18, r21, scan-shift-engine of the ECO revision |
| ECO engine four-state simulation | no unknown control output | passes | r18, r21, four-state-engine of the ECO revision |
| ECO top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed (setup +4.9 ps, hold +0.3 ps), open only on the frozen check and its goal ('tool:' rows) (r25: SIGNOFF OPEN, 28 checks) | r29, whole run of ilion_rm_eco |
| ECO top own checks | all pass | all pass: flat timing in both modes at SS and FF (func SS setup +4.9 ps, func FF hold +0.3 ps), scan shift, four-state, channels, SLVT 20.29%, IR shares 1.71%, idle power 4.16% | r29, checks-eco |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table
  (doc/), with the reviews of the changed plan and of the changed ECO.
- RTL of both levels, frozen at commit cd03830 with two changes for a
  reason from a report and the top's mend of records r26 and r27 (count
  restart in the track sorter with its rank over four cycles, reload
  notice across overlapping resets), the reference model and the two
  self-checking testbenches (the top's with the runs `restart` and
  `reload`, which fail on the earlier top RTL; `restart` checks every
  track's leave cycle against a model of section 7.6, with restarts at
  every phase, two restarts 1 to 7 cycles apart and pairs of one engine
  29 cycles apart, the least that the top's pins give).
- `make signoff` fails when any level ends in SIGNOFF FAIL or ERROR or an
  own check fails, and stamps only runs that end in PASS or OPEN.
- Constraints for both levels in the `func` and `shift` modes.
- Engine, base revision: SIGNOFF PASS in its whole run (r18, and again
  in r21 from a clean checkout). Its scan shift and four-state checks pass
  (r16, r21).
- Engine, ECO revision: SIGNOFF PASS in its whole run (r18, and again in
  r21 with the engine kept inside its abstract), with 123 cells added and
  none moved. Its scan shift and four-state checks pass (r18, r21).
- Top layout of the mended RTL: synthesis, placement, tree and global
  route with no overflow, detailed route with no violation (r27), and the
  repair, closure, root and trim stages (r27 to r29). Each stage changed
  the new layout (repair: 165 slew buffers and 773 hold buffers; closure:
  151 Vt twins, a resized port branch, 61 slew splits, 2 clock-pin
  buffers and 1 hold buffer; root: 48 clock buffers moved and one clock
  gate's SLVT twin; trim: 3 Vt twins), so no stage's script is left
  outside the build. `ilion_rm` is signed off on this layout (run r29),
  and its own checks pass: scan shift, four-state, flat timing in both
  modes at SS and FF, channels, SLVT share, IR shares and idle power.
- ECO revision: patch in eco/, ECO benches (lock, design and bench run in
  CI), the ECO stage on the routed engine (`make eco-engine`), its views
  and the frozen top merged with them (`make eco-top`); hand-off views of
  both revisions (`make views`, collected again from the r29 top). The
  ECO revision's own checks pass on the r29 top (`make checks-eco`).
- Power note (doc/power.rst) of both revisions, run r29.
- The difference between flat hold timing and hold through the engine's
  views: cause found, views now written before any timing, and an early
  derate on the engines in the top's repair (integration notes, section
  8). Flat hold went from -43.8 ps to -1.8 ps (r19). The flat check takes
  its port budgets from the top's own registers, as the sign-off does
  (r29).
- Static IR drop and port skew of the new top: the root stage moved the
  clock root's trim and delay buffers off the edge rows and swapped the
  far hit ingest gate to its SLVT twin (2.35% to 1.38%, 54.2 to 51.7 ps,
  record r29).
- The incremental detailed route keeps every unchanged wire once the
  tree's non-default rules are cleared: the root stage routed its 49
  changed nets with 0 violations after two passes (r29), where the
  closure stage routes every wire again.
- The project's own checks exist as make targets and have each been seen to
  fail on a bad input.

Open (each miss with its figure in signoff/pending):
- `ilion_rm_eco`: its frozen check and the goal on added and moved cells
  refuse a database that is the base top's byte for byte ("frozen.start
  is the final layout itself", again with signoff 1.6d in r29); they are
  pending with a 'tool:' reason, and cmp of the two databases and
  netlists stands in. Every other check of the ECO top passes (28), so
  the ECO revision is not signed off only on those two rows.
- A top mutant survives in the sorter's phase window (`!restart` stuck at
  1 in `late_phase`, track_sorter.sv line 283). A restart that could
  start a burst through that term also sets `flush`, which starts the
  same burst in the same cycle. A miter of the sorter against the mutant,
  with the track data tied to zero and the clock gates as the plain
  clock, proved `trk_valid` and `track_drop` equal in every cycle for any
  restarts and arrivals (abc pdr, 41 minutes, record r27). The data
  words follow the same start cycles, but their compare was not proved,
  and the sign-off command did not try the survivor ("the design is too
  large").
- Thin margins on the r29 top: hold +0.3 ps at FF on the input port path
  from `cand_data[38]` into the dispatcher (the trim stage holds 1 ps on
  its own SDC, which adds the engines' early derate; a hold buffer there
  needs a route), and port skew 51.7 ps against 52 ps at SS, on the
  early side (`u_hit_ingest/restart`), since the root stage moved the
  mean 3.6 ps later. Flat timing reads the same hold path at +0.3 ps.
- The views' setup arcs carry no derate (integration notes, section 8).
  The trim stage holds each engine input to 36 ps of setup through the
  views, the margin that the path into `u_sector7/hit_data[49]` needed
  flat (32.6 ps, r29), but a path into an engine with a larger gap would
  be seen by flat timing only.
- The base engine has two nets (`u_writer/net11141`, `u_writer/net11158`)
  whose M3 wires pass the abstract's obstruction by 0.03 to 0.07 um. The
  top's DRC and LVS with the merged GDS passed in r19, r24, r25 and r29; a top wire
  beside them would not be seen by the top's router.
- The repair and closure scripts keep inline copies of two procedures
  that the trim stage shares from `flow/scripts/routed_session.tcl`; they
  move there at those stages' next change, since an edit of their inputs
  runs them again.
- Release 1.0: the r26 to r29 runs are a rebuild taken stage by stage
  across four sessions; `make signoff` from a clean
  checkout (a release run on commit f33162b was started, not finished)
  and `signoff run --release` remain.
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
8aa0f33), 27 minutes beside a running top route (commit 259620d), and
33 and 24 minutes beside a running `make signoff` (commits 515e859 and
3059128, 8 of 8 each), 39 minutes beside a running top route (commit
2ad81bc, 8 of 8), 24 minutes beside the own checks (commit 5c15d60,
8 of 8) and 23 minutes beside the ECO revision's own checks (commit
61c263c, 8 of 8).

    make signoff

rebuilds both levels and both revisions to GDS, runs the whole sign-off of
each configuration (`sector_engine`, `ilion_rm`, `sector_engine_eco`,
`ilion_rm_eco`) and then the project's own checks on both revisions
(`make checks`, `make checks-eco`) and the sorter's drop proof (`make
prove-sorter`). It takes several hours and also needs Icarus Verilog,
OpenSTA and SymbiYosys with Yices. A sign-off run that ends in PASS or OPEN
leaves a stamp, so a second `make signoff` resumes after the last such
run. The target fails when any level ends in FAIL or ERROR or any own
check fails, after running every part it can. `make views`
collects the hand-off views of both revisions under `build/handoff/`.

Stages can be run alone: `make synth-engine`, `make floorplan-engine`,
`make place-engine`, `make early-engine`, `make check-engine`,
`make cts-engine`, `make grt-engine`, `make route-engine`,
`make final-engine`, `make views-engine`, `make repair-engine`,
`make synth-top`, `make floorplan-top`, `make place-top`, `make early-top`,
`make cts-top`, `make grt-top`, `make route-top`, `make final-top`,
`make repair-top`, `make closure-top`, `make root-top`, `make trim-top`, the ECO stages `make eco-source`, `make eco-synth-engine`,
`make eco-engine`, `make views-engine-eco`, `make eco-top`, the sign-off
runs `make signoff-engine`, `make signoff-top`, `make signoff-engine-eco`,
`make signoff-top-eco`, and the checks `make scan-shift-engine`,
`make scan-shift-top`, `make four-state-engine`, `make four-state-top`,
`make flat-timing`, `make check-utilization`, `make check-slvt`,
`make check-ir-share`, `make idle-power`, `make prove-sorter`. The repair stages write flow
variants of their own (`repair`), the top's closure and root stages
others (`closure`, `root`) and its trim stage a last one (`trim`), from
which the views,
the ECO stages and `make signoff` start.
Each stage runs again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.
