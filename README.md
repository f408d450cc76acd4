# Ilion-RM

Ilion-RM is the road manager of a second-stage muon trigger. It receives
drift-tube hits on sixteen 32-bit streams and muon candidates two per cycle,
fits each candidate inside its road with a Legendre vote over the drift
circles, settles hits that two close muons share, and sends the fitted
tracks out sorted by sagitta. Eight copies of one hardened partition, the
sector engine (`sector_engine`, six `fakeram7_256x32` hit banks each), do the
fitting under the top level (`ilion_rm`). The design is built on the ASAP7
PDK for `clk_core` at 1,040 ps (24 times the 40.079 MHz bunch clock).

<img src="runs/sector_engine_placed.png" width="200" alt="placed sector engine">

The sector engine after placement, with its banks in two stacks against the
west and east edges and its pins on the south edge. The top level's picture
is in runs/.

## Status

The design is not signed off. The RTL of both levels is complete at full
size and passes both testbenches. The engine has been taken through
detailed placement and meets setup at SS, and the top through global
placement. Clock trees, scan insertion, routing, GDS and the whole sign-off
run are still to come, and RTL freeze has not been declared.

## Targets and measured results

Figures come from the run records in runs/ or from the check named in each
row, on the RTL and testbenches of commit 8c7ba6a unless the row says otherwise
(the top's placement, r06, is of an earlier engine outline). A dash means that the figure does not exist yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine setup at SS after placement | within 52 ps | +2.0 ps worst, no failing endpoint | runs/r08_engine_placement_fixed.rst |
| Top setup at SS after global placement, own paths | within 52 ps | -98 ps, before repair | runs/r06_top_placement.rst |
| Engine cells, size check (logic cells) | 75,000 (50,000 planned) | 69,578 | signoff size check on the r07 netlist |
| Engine cells, plan estimate | 25,000 | 75,763 at ANGLE_BINS = 6 | runs/r07_engine_rtl_fixes.rst |
| Top cells, engines as black boxes | 48,000 (32,000 planned) | 37,715 | runs/r04_top_synthesis.rst |
| Engine pair interval, workload | 72 cycles | 38 | engine testbench, run workload |
| Engine candidate-to-track latency, worst over all runs | 80 cycles | 74 (77 worst case by derivation) | engine testbench |
| Top pair interval, slowest sector | 72 cycles | 66 | top testbench, run workload |
| Engine starting utilization | 52% | 52.0% (51.6% placed) | runs/r08_engine_placement_fixed.rst |
| Channels between engines | at most 12 um | 11.124 um | runs/r06_top_placement.rst |
| SLVT share, engine | at most 32% | 21.1% of placed cells | runs/r08_engine_placement_fixed.rst |
| Mutants, engine | 26 of 30, 14 of 20 | 27, 18 | signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 28, 15 | signoff mutants |
| Coverage, engine | 90% of lines and branches | 100%, 100% | signoff coverage |
| Coverage, top (whole RTL) | 90% of lines and branches | 99.9%, 98.7% | signoff coverage |
| Hold, IR drop, idle power, DRC, LVS | per the limits | -- | not run |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table
  (doc/), with the review of the changed plan.
- RTL of every unit of both levels, with the reference model and the two
  self-checking testbenches (10 runs each), and mutants at both levels.
- Constraints for both levels in the `func` and `shift` modes, and the early
  constraint checks of both levels (placed engine, synthesized top).
- Floorplan, pin placement, grid and placement of the engine, which meets
  setup at SS. Floorplan and placement of the top from an abstract of the
  engine's floorplan.

Open:
- The top's gate-hold path in the root clock control (-98 ps before repair).
- Cell counts are 3.0 times (engine) and 2.4 times (top) the plan's
  estimates. Both levels pass the size check.
- Scan insertion, clock trees, hold repair, routing, GDS, the engine's views
  for the top, the whole sign-off run at each level, power, IR drop and the
  project's own scripts (scan shift simulation, four-state simulation, flat
  timing, SLVT share at the top, idle power).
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
| scripts/ | Floorplan check and netlist post-processing |
| runs/ | Run table, run records and layout pictures |

## Tools and commands

The project needs the `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, the
ASAP7 platform, Verilator, Python 3 and GNU Make. The test command, which
`.ci/run` calls, is

    make ci

It runs the lock, design, testbench and mutant checks of both levels, the
engine through placement with its early and floorplan checks, and the top's
synthesis with its early checks. It takes about 25 minutes on 15 cores.

Stages can be run alone: `make synth-engine`, `make floorplan-engine`,
`make place-engine`, `make early-engine`, `make check-engine`,
`make synth-top`, `make floorplan-top`, `make place-top`, `make early-top`.
Each stage runs again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.
