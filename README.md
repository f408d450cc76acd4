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

The mended top level after detailed routing (run r27), before its repair
stage, shown with its placement density: eight engines in two rows of
four, with the top's logic in the band between the rows and its ports on
the west, north, east and south edges. The engine's own pictures are in
runs/.

## Status

The top's RTL changed after its layout was signed off: the track sorter
handles a restart of the count by `hit_bcr` in mid-period (records r26 and
r27), and the reload notice survives a ring reset that overlaps the end of
a core reset (record r26). The top is therefore not signed off at this
commit. The sorter's one-cycle rank of r26 could not be routed, so the
rank now takes four entries per cycle, and *Ilion-RM Interface*, section
7.6, gives the leave cycles after a restart for it. A proof on the RTL
shows that the sorter drops no track under any pattern of restarts (`make
prove-sorter`). The new layout of the top (run r27) is placed, routed with
no overflow and no router violation, and taken through its repair stage;
the closure and trim stages, the ECO top and the sign-off runs follow. No
sign-off figure of the top below comes from the new layout. The engine is
unchanged, and its sign-off stands.

The figures below, until the new layout replaces them, are those of the
layout of commit 1fcbc3a, which carries the earlier top RTL. At that
commit the base revision was signed off at both levels, and the ECO
revision at the engine level; the ECO top was open only on two rows that
the sign-off command refuses to measure.

- `sector_engine`: SIGNOFF PASS, 29 checks passed (run r18), and again in
  run r21 from a clean checkout of commit 19b15dc (27 passed; the lock
  check was not applicable in that clone) and in run r26 from a rebuild
  of commit 1c5aac9 in an empty build folder (29 passed, the same
  figures).
- `sector_engine_eco`: SIGNOFF PASS, 29 checks passed (r18), 28 in r21
  with the engine kept inside its abstract, and 30 in run r26 from the
  rebuild (setup +7.5 ps, hold +8.1 ps, 123 cells added, none moved, as
  in r21).
- `ilion_rm`, earlier top RTL: SIGNOFF PASS, 29 checks passed (run r25,
  flow of commit 810ac1f, bench of commit dca66cf). Setup +12.4 ps at SS,
  hold +2.2 ps at FF, no slew pin over, port skew 44.5 ps against 52 ps, clock-pin slew
  55.6 ps against 60 ps, IR drop 1.43%, DRC, LVS, routing, gate-level
  simulation, equivalence and mutants pass.
- `ilion_rm_eco` (the same top layout with the ECO engine merged), earlier
  top RTL: SIGNOFF OPEN, 28 checks passed (r25). It is open only on its
  frozen check and the goal on added and moved cells, whose 'tool:' rows
  are in signoff/pending. The check refuses to compare the ECO top with
  the base top, since the two are the same layout byte for byte.

Not yet done for release 1.0: the layout of the mended top, `make
signoff` from a clean checkout of the release commit and `signoff run
--release` on every configuration. The release run of `make signoff` on
commit f33162b (record r25) ended with its machine before the engine was
routed, and no figure here comes from it. The r22 to r25 figures
come from a rebuild of a clean checkout taken stage by stage across four
sessions, with the stamps of the last two stages written by hand after
changes that alter no result (records r24 and r25).

The top's history in brief: r19 was the first whole run of the repaired
top (setup -27.3 ps, 3 slew pins); r20 added the closure stage (Vt twins,
slew splits) and found the cause of the ECO top's LVS short; r22 rebuilt
the design from a clean checkout of commit a4dfab2; r23 put the hit
ingest's port registers on a clock branch of their own and ran the
closure stage with a route of every wire; r24 fixed the bench's ring
monitor and added the closure stage's touch pass, which left hold at FF
(-9.0 ps, 2 endpoints) and one slew pin (324.1 ps); r25 added the trim
stage, which mends those by four Vt twins and moves no wire. The records
of each are in runs/.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. Every top and ECO top row is of the layout of the earlier top RTL
(commit 1fcbc3a), except the testbench, proof and global routing rows,
which are of this commit and of the new layout (run r27). Rows marked r25 come from the r22 build folder taken through the
flow of commit 3dfec77, the touch pass of commit aec9054 and the trim
stage of commit 810ac1f (sign-off figures in runs/signoff.csv), rows
marked r24 from that folder through the touch pass, rows marked
r23 from that folder through the flow of commit 3dfec77. Rows marked r21 come from a rebuild of commit 19b15dc (flow of
commit 5dad5c9) in an empty build folder, whose engine figures the
rebuild of run r22 (commit a4dfab2) repeated, rows marked r19 from the flow
of commit 40985d7 (records in commit 682d7fa), rows marked r18 from the flow of commit 632e230, whose
engine results the r19 flow reproduced, and rows marked r16 from the flow
of commits 3fb6ce8 and 0223799. The testbench, mutant and coverage
figures come from the CI run of commit 0223799. A dash means that the
figure does not exist yet.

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
| Four-state simulation, final netlists | no unknown control output | engine and top pass | r19 (engine), r25 (top), four-state-engine, four-state-top |
| Top scan chains | 4 on clk_core, 1 on clk_ring, 32 engine chains | shift simulation passes | r25, scan-shift-top |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r24: SIGNOFF FAIL, 27 passed, on hold and slew) | r25, whole run |
| Top setup, func, SS, extracted | 0 ps | +12.4 ps, passes at every corner in both modes (r23: +9.1 ps) | r25, signoff slack |
| Top hold | 0 ps | +2.2 ps at FF on `u_hit_router/_23034_/SI`, +16.6 ps at TT, +11.0 ps at SS (r24: -9.0 ps at FF on 2 endpoints) | r25, signoff slack |
| Top slew | 320 ps; 80 ps at engine inputs | no pin over; worst 313.3 ps at SS (`input1189/A`), 65.0 ps at engine inputs at TT (r24: 324.1 ps, 1 pin) | r25, signoff electrical |
| Top port skew | 52 ps | 44.5 ps, passes at every corner | r25, signoff clocks |
| Top clock slew, TT | 60 ps | 55.6 ps, passes (r23: 171.55 ps on `lane_valid_q`, now on a clock buffer of its own) | r25, signoff clocks |
| Top static IR drop | 1.9% | 1.43% | r25, signoff ir |
| Top LVS, routing | clean | passes, with the ECO engine merged too | r25, signoff lvs, routing |
| Top detailed routing | no violation | 0 after 9 passes (every wire routed again in the touch pass; the trim stage moves no wire) | r24 |
| Top global routing overflow | none | none, 871,923 um, new layout (r16: none, 852,797 um) | r27 |
| Sorter drops under restarts | no drop with pairs 27 cycles apart | none: proved for every pattern of restarts (abc pdr, 547 s); at 23 cycles the proof fails, as it must | r27, prove-sorter |
| Channels between engines | at most 12 um | 11.070 um | r25, check-utilization |
| SLVT share, whole design | at most 32% | 20.09% | r25, check-slvt |
| Top DRC | no class beyond a stock block's | passes | r25, signoff drc |
| IR shares added | 2.5% | 1.77% (engine 0.34%, top 1.43%) | r25, check-ir-share |
| Flat timing, whole hierarchy | 0 ps | passes in every mode and corner: setup +5.2 ps at func SS (+353.2 ps in shift), hold +1.7 ps at FF and +8.5 ps at SS; setup into the engines reads up to 28.4 ps better through the views (integration notes, section 8) | r25, flat-timing |
| Idle standard-cell power | 15% of full load | 4.27% (8.69 of 203.69 mW, typical corner) | r25, idle-power |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (base); 77 (ECO, run conflict) | engine testbenches |
| Top pair interval, slowest sector | 72 cycles | 66 | top testbench, run workload |
| Gate-level runs | all pass | engine passes (r18); top passes on the synthesized and final netlists with every initialisation (22 runs), after the bench fix of commit dca66cf | r25, signoff gatesim |
| Mutants, engine | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | CI of commit 0223799 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 16 of 20 (17 of 20 at commit 0223799) | signoff mutants of this commit (r27) |
| Coverage, engine and top | 90% of lines and branches | passes (top: 99.9% of lines, 98.7% of branches) | CI of commit 0223799, signoff coverage of this commit (r27) |
| ECO engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, with the engine inside its abstract (r18: 29 passed) | r21, whole run of sector_engine_eco |
| ECO cells added or moved | 400 | 123 added, 0 moved (12 removed, 29 resized) | r18, r21, signoff frozen of sector_engine_eco |
| ECO engine setup, func, SS | 0 ps | +7.5 ps (r18: +8.6 ps, before the keep-out) | r21, signoff slack of sector_engine_eco |
| ECO engine hold | 0 ps | +8.1 ps | r18, r21, signoff slack of sector_engine_eco |
| ECO engine scan chains | 4 on clk_core | shift simulation passes (1,946 and 1,947 flops, 7,787 in all) | r18, r21, scan-shift-engine of the ECO revision |
| ECO engine four-state simulation | no unknown control output | passes | r18, r21, four-state-engine of the ECO revision |
| ECO top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; frozen and its goal open on their 'tool:' rows (r24: SIGNOFF FAIL on the base top's hold and slew) | r25, whole run of ilion_rm_eco |
| ECO top own checks | all pass | scan shift, four-state, channels, SLVT 20.22%, IR shares 1.77%, idle power 4.27%; flat timing setup +5.7 ps, hold +1.2 ps | r25, checks-eco |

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
- Top, base revision, earlier top RTL: SIGNOFF PASS in its whole run
  (r25), after the repair stage on the routed top (r19, r23), the closure
  stage (Vt twins, slew splits, port branches sized on the extraction,
  hold repair, a route of every wire, then a touch pass on its own
  extraction; r23, r24)
  and the trim stage (four Vt twins on the sign-off extraction, no wire
  moved; r25). Its scan shift, four-state, flat timing, SLVT, channel,
  IR share and idle power checks pass on the r25 top.
- Top, ECO revision: the same layout with the ECO engine's views; its own
  checks (`make checks-eco`) pass on the r25 top, flat timing included
  (setup +5.7 ps, hold +1.2 ps).
- Power note (doc/power.rst) for both revisions, on the top of run r25.
- ECO revision: patch in eco/, ECO benches (lock, design and bench run in
  CI), the ECO stage on the routed engine (`make eco-engine`), its views
  and the frozen top merged with them (`make eco-top`); hand-off views of
  both revisions (`make views`, r25).
- The difference between flat hold timing and hold through the engine's
  views: cause found, views now written before any timing, and an early
  derate on the engines in the top's repair (integration notes, section
  8). Flat hold went from -43.8 ps to -1.8 ps (r19).
- The project's own checks exist as make targets and have each been seen to
  fail on a bad input.

Open (each miss with its figure in signoff/pending):
- The layout of the mended top (run r27): placed (wns -39.6 ps, the
  flow's estimate), tree and global route with no overflow, detailed
  route with no violation (final report, flow SDC: setup -36.2 ps, hold
  -29.3 ps, 79 slew pins), and its repair stage, routed again with no
  violation. On the sign-off extraction of the repaired route (repair
  SDC) it reads setup -10.7 ps, hold -42.3 ps and 9 slew pins, so the
  closure stage and probably the trim stage follow; they were not run
  to the end. The sign-off of `ilion_rm` and `ilion_rm_eco` and the own
  checks of both revisions follow from the new layout. The repair,
  closure and trim stages of r19 to r25 are generic scripts; whether the
  new layout needs each of them is not known yet.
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
- ECO top: its frozen check and the goal on added and moved cells refuse
  a database that is the base top's byte for byte ("frozen.start is the
  final layout itself", again with signoff 1.6d in r25); they are pending
  with a 'tool:' reason, and cmp of the two databases and netlists stands
  in.
- Hold at FF has 2.2 ps of margin on `u_hit_router/_23034_/SI`, the most
  that Vt twins give on that path; a hold buffer there needs a route,
  which the finding below would let keep every other wire.
- The incremental detailed route read about 1,000 spacing violations on
  M1 and M2 in the routed top as it stands (r25, one net changed), all
  but two on clock nets with the tree's non-default rule, so every edit
  that needed a route routed every wire again, which moves unchanged nets.
  With the rules cleared from the 322 ruled nets before the route, the
  same probe read 6 violations, all on the changed net (record r25). No
  stage clears them yet.
- Port registers: port skew passes (44.5 ps against 52 ps) through a
  branch of its own for the hit ingest's far clock leaves. The lasting fix
  is a balanced branch for those port registers in the tree step.
- Flat timing passes (r25), but reads setup into the engines up to
  28.4 ps worse than the sign-off through the views, whose setup arcs carry
  no derate (integration notes, section 8); the views have no margin for it.
- The base engine has two nets (`u_writer/net11141`, `u_writer/net11158`)
  whose M3 wires pass the abstract's obstruction by 0.03 to 0.07 um. The
  top's DRC and LVS with the merged GDS passed in r19, r24 and r25; a top wire
  beside them would not be seen by the top's router.
- The repair and closure scripts keep inline copies of two procedures
  that the trim stage shares from `flow/scripts/routed_session.tcl`; they
  move there at those stages' next change, since an edit of their inputs
  runs them again.
- Release 1.0: the r22 to r25 runs are a rebuild from a clean checkout
  taken stage by stage across four sessions; `make signoff` from a clean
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
3059128, 8 of 8 each) and 39 minutes beside a running top route (commit
2ad81bc, 8 of 8).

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
`make repair-top`, `make closure-top`, `make trim-top`, the ECO stages `make eco-source`, `make eco-synth-engine`,
`make eco-engine`, `make views-engine-eco`, `make eco-top`, the sign-off
runs `make signoff-engine`, `make signoff-top`, `make signoff-engine-eco`,
`make signoff-top-eco`, and the checks `make scan-shift-engine`,
`make scan-shift-top`, `make four-state-engine`, `make four-state-top`,
`make flat-timing`, `make check-utilization`, `make check-slvt`,
`make check-ir-share`, `make idle-power`, `make prove-sorter`. The repair stages write flow
variants of their own (`repair`), the top's closure stage another
(`closure`) and its trim stage a last one (`trim`), from which the views,
the ECO stages and `make signoff` start.
Each stage runs again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.
