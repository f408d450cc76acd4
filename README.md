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

The design is not signed off. In the second pass (run r13) both levels were
rebuilt from an empty build folder with the flow of commit 36f4cee. The
engine reached GDS and its views again, and its whole sign-off run gives
SIGNOFF OPEN with 26 checks passed: setup misses by 27.8 ps on the award
loop, hold by 10.1 ps on three bank write-data pins, and the rtl check
pairs 337 registers wrongly. A repair stage on the routed engine
(`make repair-engine`) meets setup and hold at sign-off but leaves 1,186
router violations, so it is not yet in the chain to the views. The top
was placed, given its clock tree and routed globally without overflow,
but its detailed routing was stopped by the kernel at 49 GB with 73
violations left in the track sorter. The top therefore has no routed
database, GDS or whole sign-off run yet.

Commit f666c07 maps arrays to flops by word in synthesis, which fixes the
engine's rtl pairing on a floorplan database. The figures below predate it.

RTL freeze is declared at commit cd03830. Later RTL changes need a reason
from a report, a review or a failing test. One has been made since: the
engines' reset now comes from the core reset flop, because the top's rtl
check reported `only in the RTL: engine_reset[1]` to `[7]` and
`core_reset`, copies that synthesis had merged (6,685 of 7,635 registers
unproved). With one flop in the RTL the check passes 7 of 7 items on a
floorplan database, and the top's testbench and coverage pass.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. The engine's and the top's layout figures are from run r13 (flow of
commit 36f4cee, sign-off figures of the engine in runs/signoff.csv), the
testbench figures from the RTL of commit cd03830 with the testbench of
commit 36f4cee. A dash means that the figure does not exist yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine setup, func, SS, extracted | 0 ps | -27.8 ps (24 endpoints) | r13, signoff slack |
| Engine hold, func, FF | 0 ps | -10.1 ps (3 endpoints) | r13, signoff slack |
| Engine setup and hold after the repair stage | 0 ps | +2.1 ps and +13.0 ps, 1,186 router violations | r13, signoff slack on the repair variant |
| Engine setup, shift, SS | 0 ps | +5,296 ps | r13, signoff slack |
| Engine slew | 320 ps | no pin over | r13, signoff electrical |
| Engine DRC, LVS, router violations | none | 0, clean, 0 | r13, signoff drc, lvs, routing |
| Engine static IR drop | 0.75% | 0.34% | r13, signoff ir |
| Engine power, workload, TT | -- | 55.5 mW (31.4 mW in the banks) | r13, signoff power |
| Engine clock latency, skew, slew | 60 ps slew | 280 ps, 73 ps, 52.2 ps | r13, signoff clocks |
| Engine utilization | 52% starting | 52.0% starting, 57.2% routed | r13, check-utilization |
| Engine cells, size check | 50,000 | 75,717 synthesized (passes the size check) | r13, signoff size |
| Engine scan chains | 4 on clk_core | 4 of 1,942 to 1,943 flops, shift simulation passes | r13, scan-shift-engine |
| Four-state simulation, final netlist | no unknown control output | engine passes; top not run | r13, four-state-engine |
| Top setup after the tree, SS, flow SDC | 0 ps | -86.0 ps (scan inputs) | r13 |
| Top setup at global route, func SDC | 0 ps | -95.4 ps, scan inputs only; now timed for hold only in func | r13 |
| Top hold after the tree | 0 ps | repaired to the 15 ps margin, 10,637 buffers | r13 |
| Top global routing overflow | none | none, 851,846 um | r13 |
| Top detailed routing | no violation | 73 violations, stopped out of memory | r13 |
| Channels between engines | at most 12 um | 11.070 um | r13, check-utilization |
| SLVT share, whole design | at most 32% | 19.7% (engine 19.8%, top 18.7% at global route) | r13, check-slvt |
| Idle standard-cell power | 15% of full load | 5.3% (estimate from synthesized netlists) | idle-power-estimate |
| Top static IR drop | 1.75% | -- | not run |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (77 worst case by derivation) | engine testbench |
| Top pair interval, slowest sector | 72 cycles | 66 | top testbench, run workload |
| Top gate-level runs, synthesized netlist | all pass | 11 of 11 from all four starts | signoff gatesim |
| Mutants, engine | 26 of 30, 14 of 20 | 27, 18 | r13, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 28, 15 | signoff mutants (earlier session) |
| Coverage, engine | 90% of lines and branches | 100%, 100% | r13, signoff coverage |
| Coverage, top (whole RTL) | 90% of lines and branches | 99.9%, 98.7% | signoff coverage (earlier session) |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table
  (doc/), with the review of the changed plan.
- RTL of both levels, frozen at commit cd03830, with the reference model and
  the two self-checking testbenches (11 runs each, the idle run included).
- Constraints for both levels in the `func` and `shift` modes.
- Engine: scan insertion and stitching, clock tree, routing, GDS and views
  (LEF, Liberty per corner, netlist, SPEF), DRC and LVS clean, rebuilt from
  an empty build folder in r13.
- The project's own checks exist as make targets and have each been seen to
  fail on a bad input: scan shift simulation, four-state simulation, flat
  timing, utilization and channels, SLVT share, IR shares and idle power.

Open (each miss with its figure in signoff/pending):
- Engine: setup (-27.8 ps) and hold (-10.1 ps) after routing. The repair
  stage meets both at sign-off, but its reroute stops at 1,186 violations
  and must converge before it joins the chain to the views.
- Engine: the rtl check's register pairing. Commit f666c07 fixes it at the
  next build.
- Top: detailed routing. The track sorter packs its cells at up to 66% of
  a 10 um window in the band at x 320 to 360 um, and the router's
  stubborn-tiles pass ran out of memory there on 12 threads. Most of
  those cells are hold buffers on scan-in paths between flops of
  different clock-gate branches, so the chains must be stitched with the
  clock tree in mind before the route is run again on 8 threads. GDS,
  the whole sign-off run, flat timing, the top's scan shift and four-state
  simulations, idle power and the IR-share sum wait for the routed top.
- Top: in r13 the flow SDC timed the scan inputs at the functional period,
  and the repair after the tree spent most of its time on them. The flow
  SDC now leaves their setup to shift, as the func SDC does, from the next
  top build on.
- Top: the rtl check, on a floorplan database, finds the core and engine
  reset flops merged by synthesis, which leaves most registers unproved.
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
