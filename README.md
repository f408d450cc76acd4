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

The routed sector engine, with its banks in two stacks against the west and
east edges and its pins on the south edge. The top level's pictures are in
runs/.

## Status

The design is not signed off. This is the first full pass: the engine has
been taken through scan insertion, clock tree, routing and GDS, its views
have been written for the top, and its whole sign-off run gives SIGNOFF OPEN with 26 checks passed and
three open (setup by 32.5 ps, hold by 0.6 ps and slew on 45 pins, which
want a repair stage on the routed database, and the register pairing of
the rtl check). The top has been placed with scan and has its
clock tree with hold repaired, but it misses setup by 191 ps on its
clock-gate enables after the tree, and its global routing stops with an
overflow of one track on M2 (run r11).

RTL freeze is declared at commit cd03830. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row. The engine's layout figures are from run r09 (flow of commit b4e0f59,
see the record for the scan buffer names), the testbench figures from the
RTL of commit cd03830. A dash means that the figure does not exist yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine setup, func, SS, extracted | 0 ps | -32.5 ps (23 endpoints) | r09, signoff slack |
| Engine hold, func, FF | 0 ps | -0.6 ps (2 endpoints) | r09, signoff slack |
| Engine setup, shift, SS | 0 ps | +5,405 ps | r09, signoff slack |
| Engine slew | 320 ps | 45 pins over at SS, worst 360 ps | r09, signoff electrical |
| Engine DRC, LVS, router violations | none | 0, clean, 0 | r09, signoff drc, lvs, routing |
| Engine static IR drop | 0.75% | 0.35% | r09, signoff ir |
| Engine power, workload, TT | -- | 55.4 mW (31.4 mW in the banks) | r09, signoff power |
| Engine clock latency, skew, slew | 60 ps slew | 278 ps, 46 ps, 57.8 ps | r09, signoff clocks |
| Engine utilization | 52% starting | 52.0% starting, 57.2% routed | check-engine, r09 |
| Engine cells, size check | 50,000 | 75,717 synthesized (passes the size check) | r09, signoff size |
| Engine scan chains | 4 on clk_core | 4 of 1,942 to 1,943 flops, shift simulation passes | r09, scan-shift-engine |
| Four-state simulation | no unknown control output | engine and top pass | four-state-engine, four-state-top |
| Top setup after the tree, SS, placement parasitics | 0 ps | -191 ps (clock-gate enables) | r11 |
| Top hold after the tree | 0 ps | repaired to the 15 ps margin, 14,047 buffers | r11 |
| Top global routing overflow | none | 1 track on M2 (GRT-0116); a rerun at 19% adjustment did not finish | r11 |
| Top scan chains | 4 on clk_core, 1 on clk_ring | 1,927 to 1,928 flops, and 111 | r11, flow log |
| Channels between engines | at most 12 um | 11.070 um | r11, check-utilization |
| SLVT share, whole design | at most 32% | 19.8% (engine 20.0%, top 17.4%, top after its tree) | r11, check-slvt |
| Idle standard-cell power | 15% of full load | 5.3% (estimate from synthesized netlists) | idle-power-estimate |
| Top static IR drop | 1.75% | -- | not run |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency | 80 cycles | 74 (77 worst case by derivation) | engine testbench |
| Top pair interval, slowest sector | 72 cycles | 66 | top testbench, run workload |
| Mutants, engine | 26 of 30, 14 of 20 | 27, 18 | r09, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 28, 15 | signoff mutants (earlier session) |
| Coverage, engine | 90% of lines and branches | 100%, 100% | r09, signoff coverage |
| Coverage, top (whole RTL) | 90% of lines and branches | 99.9%, 98.7% | signoff coverage (earlier session) |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table
  (doc/), with the review of the changed plan.
- RTL of both levels, frozen at commit cd03830, with the reference model and
  the two self-checking testbenches (11 runs each, the idle run included).
- Constraints for both levels in the `func` and `shift` modes.
- Engine: scan insertion and stitching, clock tree, routing, GDS and views
  (LEF, Liberty per corner, netlist, SPEF), DRC and LVS clean.
- The project's own checks exist as make targets and have each been seen to
  fail on a bad input: scan shift simulation, four-state simulation, flat
  timing, utilization and channels, SLVT share, IR shares and idle power.

Open (each miss with its figure in signoff/pending):
- Engine: setup (-32.5 ps), hold (-0.6 ps) and slew (45 pins) after routing,
  for a repair stage on the routed database, and the rtl check's register
  pairing (337 of 7,703 registers not proved by name).
- Engine: each chain's scan_out follows its last flop in functional mode
  and is unknown after reset when that flop has no reset. The four-state
  check runs on the synthesized netlists, where scan_out is tied low, and
  does not see this.
- Top: the clock tree gives the clock gates their clock 190 ps before the
  registers that drive their enables (-191 ps setup), global routing stops
  with one track of overflow in the band beside the track sorter, and so
  the top has no
  routed database, GDS or whole sign-off run yet. Flat timing, the top's
  scan shift simulation, idle power and the IR-share sum on final netlists
  wait for it.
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
`make final-engine`, `make views-engine`, `make synth-top`,
`make floorplan-top`, `make place-top`, `make early-top`, `make cts-top`,
`make grt-top`, `make route-top`, `make final-top`, and the checks
`make scan-shift-engine`, `make scan-shift-top`, `make four-state-engine`,
`make four-state-top`, `make flat-timing`, `make check-utilization`,
`make check-slvt`, `make check-ir-share`, `make idle-power`.
Each stage runs again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.
