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

The routed top level (run r15): eight engines in two rows of four, with
the top's logic in the band between the rows and its ports on the west,
north, east and south edges. The engine's own pictures are in runs/.

## Status

The design is not signed off. In the fourth pass (run r15, flow of commit
1c80fd7) both levels were rebuilt from synthesis. The engine's whole
sign-off run gives SIGNOFF FAIL with 25 checks passed. Hold, clock slew,
scan shift and the four-state simulation now pass. Setup misses by 7.1 ps
on five award-loop endpoints, and 42 pins exceed the slew limit at FF
(375.5 ps), all on one net that drives the award's decrement enable to 102
registers.

The top routed clean in 9 passes and 1 h 34 min (3 h 13 min in r14), now
that the grid's via stacks leave M3 free. Its first whole sign-off run on
a routed database gives SIGNOFF FAIL with 21 checks passed, DRC, LVS and
mutants among them. It reads setup at -59.9 ps, hold at -11.2 ps (SS) and
-9.4 ps (FF), slew up to 503.9 ps on 145 pins, port skew of 56.7 ps, clock
slew of 97.8 ps on the ring's output registers, and static IR drop of
3.11% against the top's share of 1.75%. The unread reserved inputs and the
clock-domain crossings that it also reported are now listed in its
configuration, and each check passes alone, as does the gatesim check
after a testbench fix.
The top's scan shift, four-state simulation, idle power (4.01%), SLVT
share and channel checks pass on the final netlists. Flat timing fails
(setup -152.1 ps, hold -24.3 ps at FF).

RTL freeze is declared at commit cd03830. Later RTL changes need a reason
from a report, a review or a failing test. One has been made since: the
engines' reset now comes from the core reset flop, because the top's rtl
check reported `only in the RTL: engine_reset[1]` to `[7]` and
`core_reset`, copies that synthesis had merged (6,685 of 7,635 registers
unproved). The top's rtl check passes on the routed database of r15.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. Rows marked r15 come from the flow of commit 1c80fd7 (sign-off
figures of the engine in runs/signoff.csv). The testbench and mutant
figures come from the RTL of commit b6a359c with the testbench of commit
acbb71e. A dash means that the figure does not exist yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine setup, func, SS, extracted | 0 ps | -7.1 ps (5 award-loop endpoints) | r15, signoff slack |
| Engine hold, func, FF | 0 ps | +11.0 ps | r15, signoff slack |
| Engine setup after the repair stage | 0 ps | -30.6 ps; router clean | r15, signoff slack on the repair variant |
| Engine slew | 320 ps | 375.5 ps on 42 pins at FF, one net | r15, signoff electrical |
| Engine DRC, LVS, router violations | none | passes, passes, 0 | r15, signoff drc, lvs, routing |
| Engine static IR drop | 0.75% | 0.37% | r15, signoff ir |
| Engine power, workload, TT | -- | 55.5 mW | r15, signoff power |
| Engine clock slew | 60 ps | passes | r15, signoff clocks |
| Engine cells, size check | 50,000 | 75,721 synthesized (passes the size check) | r15, signoff size |
| Engine scan chains | 4 on clk_core | shift simulation passes, every chain ends on a reset flop | r15, scan-shift-engine |
| Four-state simulation, final netlists | no unknown control output | engine and top pass | r15, four-state-engine, four-state-top |
| Top scan chains | 4 on clk_core, 1 on clk_ring, 32 engine chains | shift simulation passes | r15, scan-shift-top |
| Top setup, func, SS, extracted | 0 ps | -59.9 ps (11 endpoints) | r15, signoff slack |
| Top hold | 0 ps | -11.2 ps at SS (2), -9.4 ps at FF (73) | r15, signoff slack |
| Top slew | 320 ps | 503.9 ps on 145 pins at SS | r15, signoff electrical |
| Top port skew, clock slew | 52 ps, 60 ps | 56.7 ps, 97.8 ps | r15, signoff clocks |
| Top static IR drop | 1.75% | 3.11% (VSS), 2.96% (VDD) | r15, signoff ir |
| Top DRC | no class beyond a stock block's | passes (446 sampled windows of 2,226) | r15, signoff drc |
| Top LVS, routing | clean | passes, passes | r15, signoff lvs, routing |
| Top detailed routing | no violation | 0 after 9 passes | r15 |
| Top global routing overflow | none | none, 849,789 um | r15 |
| Flat timing, whole hierarchy | 0 ps | setup -152.1 ps (func SS), hold -24.3 ps (func FF) | r15, flat-timing |
| IR shares added | 2.5% | 3.47% (engine 0.37%, top 3.11%) | r15, check-ir-share |
| Channels between engines | at most 12 um | 11.070 um | r15, check-utilization |
| SLVT share, whole design | at most 32% | 19.56% (engine 19.70%, top 17.67%) | r15, check-slvt |
| Idle standard-cell power | 15% of full load | 4.01% (8.05 of 200.97 mW, typical corner) | r15, idle-power |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (77 worst case by derivation) | engine testbench |
| Top pair interval, slowest sector | 72 cycles | 66 | r14, top testbench, run workload |
| Top gate-level runs, synthesized and final netlists | all pass | 22 of 22 from all four starts | r15, signoff gatesim with the testbench of commit d4addb2 |
| Mutants, engine | 26 of 30, 14 of 20 | 28, 18 | signoff mutants, testbench of commit acbb71e |
| Mutants, top | 26 of 30, 14 of 20 | 26, 17 | signoff mutants, testbench of commit acbb71e |
| Coverage, engine | 90% of lines and branches | 100%, 100% | r15, signoff coverage |
| Coverage, top (whole RTL) | 90% of lines and branches | passes | r15, signoff coverage |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table
  (doc/), with the review of the changed plan.
- RTL of both levels, frozen at commit cd03830, with the reference model and
  the two self-checking testbenches (11 runs each, the idle run included).
- Constraints for both levels in the `func` and `shift` modes.
- Engine: scan insertion and stitching, clock tree, routing, GDS and views
  (LEF, Liberty per corner, netlist, SPEF), DRC and LVS clean, rebuilt in
  r15. Hold, clock slew, scan shift and four-state pass.
- Top: placement, clock tree, routing and GDS (r15), with DRC, LVS,
  routing, rtl, equivalence, power, grid, SDC and mutant checks passing in
  its whole run, and gatesim passing alone.
  Its scan shift, four-state, idle power, SLVT and channel checks pass.
- The project's own checks exist as make targets and have each been seen to
  fail on a bad input: scan shift simulation, four-state simulation, flat
  timing, utilization and channels, SLVT share, IR shares and idle power.

Open (each miss with its figure in signoff/pending):
- Engine: setup (-7.1 ps) and slew (375.5 ps on 42 pins) on the award's
  decrement enable, one BUFx24 to 102 registers. The repair stage on the
  routed database splits the net but reads -30.6 ps of setup after its
  reroute, so it stays out of the chain. The next build must replicate the
  register or limit the net's fanout before placement.
- Top: the levels check fails while the engine's own run fails.
- Top: setup (-59.9 ps), hold (-11.2 ps), slew (145 pins, mostly in the
  hit router), port skew (56.7 ps) and the ring's clock slew (97.8 ps).
  The repair stage estimated setup +8.0 ps, hold +5.0 ps and 3 slew
  violations with 247 cells, but its reroute has not been run to the end.
- Top: static IR drop of 3.11% against its share of 1.75%. The grid over
  the engines needs more M7 to M9 metal or more source points.
- Flat timing: the engine's Liberty view hides the slow ramps that the
  hit router drives into it (setup -152.1 ps flat) and 15 ps of hold at
  FF.
- Mutants: the top has 4 of 30 and 3 of 20 control survivors, the engine
  2 and 2. Each was worked through by reasoning and changes no port value
  under legal inputs (run record r15); none is proved.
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
