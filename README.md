# Ilion-RM

Ilion-RM is the road manager of a second-stage muon trigger. It receives
drift-tube hits on sixteen 32-bit streams and muon candidates two per cycle,
fits each candidate inside its road with a Legendre vote over the drift
circles, settles hits that two close muons share, and sends the fitted
tracks out sorted by sagitta. Eight copies of one hardened partition, the
sector engine (`sector_engine`, six `fakeram7_256x32` hit banks each), do the
fitting under the top level (`ilion_rm`). The design is built on the ASAP7
PDK for `clk_core` at 1,040 ps (24 times the 40.079 MHz bunch clock).

<img src="runs/sector_engine_routed.png" width="180" alt="routed sector engine">

The routed sector engine (run r09), with its banks in two stacks against
the west and east edges and its pins on the south edge. The top level's
pictures are in runs/.

## Status

The design is not signed off. In the third pass (run r14, flow of commit
b6a359c) the engine was rebuilt with a setup repair margin of 30 ps and
more hold margin at the bank inputs. Its whole sign-off run gives SIGNOFF
FAIL with 24 checks passed. Setup now passes (+15.4 ps), as do the rtl
check and the bank hold paths. Hold misses by 2.0 ps on two hit-lane
inputs, two fit-array pins see 320.4 ps of slew against 320, and three
register clock pins see 79.8 ps of clock slew on a leaf that two banks
share. The top was placed, given its clock tree (14 minutes) and routed
globally without overflow. Its detailed routing on 8 threads ended with no
violation after 31 passes (3 h 13 min, 38.3 GB), and the top has a routed
database and GDS for the first time. The flow's final report reads setup
at -50.0 ps (48 endpoints), hold at -5.7 ps (6 endpoints) and 155 slew
violations. The top's whole sign-off run and the checks that need it have
not been run yet. The sorter is dense with hold buffers because its gated
branches are clocked 110 to 150 ps late at FF (run record r14).

Commits 405c65d (one bank per clock leaf, scan chains turned to end near
their pins) and later take effect at the next build. The figures below
predate them.

RTL freeze is declared at commit cd03830. Later RTL changes need a reason
from a report, a review or a failing test. One has been made since: the
engines' reset now comes from the core reset flop, because the top's rtl
check reported `only in the RTL: engine_reset[1]` to `[7]` and
`core_reset`, copies that synthesis had merged (6,685 of 7,635 registers
unproved). With one flop in the RTL the check passes 7 of 7 items on a
floorplan database, and the top's testbench and coverage pass.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. Rows marked r14 come from the flow of commit b6a359c (sign-off figures
of the engine in runs/signoff.csv), rows marked r13 from that of commit
36f4cee. The testbench figures come from the RTL of commit b6a359c with
the testbench of commit 36f4cee. A dash means that the figure does not
exist yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine setup, func, SS, extracted | 0 ps | +15.4 ps | r14, signoff slack |
| Engine hold, func, FF | 0 ps | -2.0 ps (2 hit-lane inputs) | r14, signoff slack |
| Engine setup and hold after the repair stage | 0 ps | -23.6 ps and met; router clean | r14, signoff slack on the repair variant |
| Engine setup, shift, SS | 0 ps | +5,285 ps | r14, signoff slack |
| Engine slew | 320 ps | 320.4 ps on 2 pins at FF | r14, signoff electrical |
| Engine DRC, LVS, router violations | none | 0, clean, 0 | r14, signoff drc, lvs, routing |
| Engine static IR drop | 0.75% | 0.47% | r14, signoff ir |
| Engine power, workload, TT | -- | 55.4 mW | r14, signoff power |
| Engine clock latency, skew, slew | 60 ps slew | 279 ps, 55 ps, 79.8 ps on 3 pins | r14, signoff clocks |
| Engine utilization | 52% starting | 51.9% starting, 57.4% routed | r14, check-utilization |
| Engine cells, size check | 50,000 | 75,721 synthesized (passes the size check) | r14, signoff size |
| Engine scan chains | 4 on clk_core | 4 of 1,942 to 1,943 flops, shift simulation passes | r14, scan-shift-engine |
| Four-state simulation, final netlist | no unknown control output | engine fails (scan_out unknown, a chain ends on a flop without reset); top not run | r14, four-state-engine |
| Top setup after the tree, SS, flow SDC | 0 ps | -2.8 ps | r14 |
| Top setup at global route, SS, flow SDC | 0 ps | +0.9 ps | r14 |
| Top hold after the tree | 0 ps | repaired to the 15 ps margin, 7,514 buffers (608 more at global route) | r14 |
| Top global routing overflow | none | none, 856,650 um | r14 |
| Top detailed routing | no violation | 0 after 31 passes | r14 |
| Top setup and hold, final flow report | 0 ps | -50.0 ps (48 endpoints), -5.7 ps (6 endpoints), 155 slew violations | r14, flow report, not sign-off |
| Channels between engines | at most 12 um | 11.070 um | r14, check-utilization |
| SLVT share, whole design | at most 32% | 19.5% (engine 19.7%, top 17.3% at global route) | r14, check-slvt |
| Idle standard-cell power | 15% of full load | 5.29% (estimate from synthesized netlists) | r14, idle-power-estimate |
| Top static IR drop | 1.75% | -- | not run |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (77 worst case by derivation) | engine testbench |
| Top pair interval, slowest sector | 72 cycles | 66 | r14, top testbench, run workload |
| Top gate-level runs, synthesized netlist | all pass | 11 of 11 from all four starts | signoff gatesim, RTL of commit cd03830 with the testbench of commit 36f4cee |
| Mutants, engine | 26 of 30, 14 of 20 | 27, 18 | r14, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 26, 15 | r14, signoff mutants (RTL of commit b6a359c) |
| Coverage, engine | 90% of lines and branches | 100%, 100% | r14, signoff coverage |
| Coverage, top (whole RTL) | 90% of lines and branches | 99.9%, 98.7% | r14, signoff coverage (RTL of commit b6a359c) |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table
  (doc/), with the review of the changed plan.
- RTL of both levels, frozen at commit cd03830, with the reference model and
  the two self-checking testbenches (11 runs each, the idle run included).
- Constraints for both levels in the `func` and `shift` modes.
- Engine: scan insertion and stitching, clock tree, routing, GDS and views
  (LEF, Liberty per corner, netlist, SPEF), DRC and LVS clean, rebuilt in
  r14. Setup passes at sign-off.
- Top: the rtl check passes (7 of 7 items on a floorplan database of r14).
- The project's own checks exist as make targets and have each been seen to
  fail on a bad input: scan shift simulation, four-state simulation, flat
  timing, utilization and channels, SLVT share, IR shares and idle power.

Open (each miss with its figure in signoff/pending):
- Engine: hold (-2.0 ps, two hit-lane inputs), slew (320.4 ps on two
  pins) and clock slew (79.8 ps on one leaf). The leaf is fixed in the
  tree hook from the next build. The repair stage on the routed database
  now routes clean, but it traded the slew pins for 23.6 ps of setup on
  the award loop, so it stays out of the chain.
- Engine: the four-state check fails on the r14 netlist, because a chain
  ends on a flop without reset and scan_out follows it. The stitch must
  end each chain on a reset flop.
- Top: the whole sign-off run on the routed database of r14, then flat
  timing, the top's scan shift and four-state simulations, idle power on
  final netlists and the IR-share sum. The flow's final report already
  shows setup at -50.0 ps, hold at -5.7 ps and 155 slew violations.
- Top: the track sorter at x 320 to 360 um holds 1,176 hold buffers
  among 4,016 cells, on registers clocked 110 to 150 ps late at FF, and
  its routing took 31 passes. The tree must balance those branches.
- Top: scan_out[3] missed setup by 62 ps at global route before repair.
  The chains now end at their flop nearer the scan_out pin.
- Top mutants: 4 of 30 mutants and 5 of 20 control mutants survive. Both
  scores are above their limits, and the survivors still need tests that
  catch them.
- Cell counts are 3.0 times (engine) and 2.4 times (top) the plan's
  estimates. Both levels pass the size check.
- The ECO revision.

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
levels, the engine through placement with its early and floorplan checks
(scan chains included), and the top's synthesis with its early checks. It
takes about 25 minutes on 15 cores.

    make signoff

rebuilds both levels to GDS, runs the whole sign-off of each and then the
project's own checks (`make checks`). It takes several hours and also needs
Icarus Verilog and OpenSTA.

Stages can be run alone: `make synth-engine`, `make floorplan-engine`,
`make place-engine`, `make early-engine`, `make check-engine`,
`make cts-engine`, `make grt-engine`, `make route-engine`,
`make final-engine`, `make views-engine`, `make repair-engine`, `make synth-top`,
`make floorplan-top`, `make place-top`, `make early-top`, `make cts-top`,
`make grt-top`, `make route-top`, `make final-top`, and the checks
`make scan-shift-engine`, `make scan-shift-top`, `make four-state-engine`,
`make four-state-top`, `make flat-timing`, `make check-utilization`,
`make check-slvt`, `make check-ir-share`, `make idle-power`.
`make repair-engine` writes the repaired engine to a flow variant of its
own, and the views and `make signoff` do not read it yet. Each stage runs again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.
