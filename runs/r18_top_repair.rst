r18: both engines signed off, the top's repair stage to its route
=================================================================

This run takes the repair stage of run r17 through the routed top, and
makes the whole sign-off runs of the base engine and the ECO engine.
Three faults of the stage came up on the way. Two are fixed in the flow
of commits 5312036 and 8eabace, and the third stopped the top's route.

Repair stage
------------

The first top repair of this run got past repair_design and stopped in
setup repair:

.. code-block:: text

   Repair ring: ring_leaf_4 moved to its 3 sinks
   Repair ring: 2 sinks of ring_leaf_net_4 moved to ring_group_4
   global_route -start_incremental
   ...
   102* |  0 |  38 |  7 |  0 |  4 | +0.0% |  -5.984 | ... | u_hit_router/g_stream\[14\]...
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental global route was started after the ring edits, so it
kept the old segments of the moved ring leaf. The start was moved ahead
of every edit of the stage, and the engine's repair then reran, because
the script is among its inputs. That engine result had two nets without
a wire, ``scan_en`` and ``net320``, the output and input of the one
swapped buffer (``input321``), and its extraction counted 733,427 wires
against 733,586 in r17. Under the incremental router, ``replace_cell``
takes the wires of the swapped cell's nets off, and a stage with only Vt
swaps runs no router. That engine result was never used, and its views
were made again from the next one.

The incremental route now starts after the Vt swaps and before the ring
edits. Every net that is left without a wire at the end of repair also
joins the changed nets, because repair_timing swaps cells under the
router too. The engine's repair then gave the r17 result again, with the
same extraction (700,689 rc segments, 780,009 resistors) and Liberty
views identical to those that the engine's whole run had read. The
stamps of the engine's sign-off and of the ECO stage were refreshed by
hand once for that reason, since their inputs had not changed in
content.

The second top repair, with the router started after the swaps, stopped
with GRT-0703 again at the same iteration of setup repair (103, with
38 cells resized, 7 buffers inserted, 4 pin swaps and no buffer removed
so far). The first move that repair_timing tries on a path is to remove a
buffer, which merges two nets under the incremental router, and none had
succeeded before the stop. Setup repair now keeps buffers
(``-skip_buffer_removal``). The engine's repair ran a third time with the
same extraction and the same views, and its stamps were refreshed again.

The routed ECO engine was checked for nets without a wire after its
route, and has none.

Top repair
----------

The third top repair ran through repair and into its detailed route,
where the kernel's OOM killer ended it (16 GB for the router) while the
whole sign-off runs of both engines ran beside it. The fourth ran the same
repair again, with the same figures, and routed alone. The stage's own
figures, on the sign-off parasitics with placement estimates for changed
nets:

.. code-block:: text

   Repair before repair: 48 slew and 0 capacitance violations
   Repair Vt round 1: 16 drivers swapped, 21 slew violations left
   [INFO RSZ-0038] Inserted 120 buffers in 104 nets.
   [INFO RSZ-0040] Inserted 14 buffers.
   [INFO RSZ-0051] Resized 85 instances: 37 up, 0 up match, 0 down, 48 VT
   [INFO RSZ-0032] Inserted 475 hold buffers.
   Repair cells: 615 added, 36 resized, 61 Vt swapped, 1 moved, 0 removed
   Repair nets: 1359 changed, 0 of them only unwired

===================  ==============  ==============
Item (SS and FF)     Before repair   After repair
===================  ==============  ==============
Setup WNS            -61.4 ps        +10.0 ps
Setup TNS            -1.65 ns        0
Hold WNS             -32.3 ps        +5.0 ps
Slew violations      48              1
===================  ==============  ==============

Setup repair took the worst path, into
``u_track_sorter/g_lane[2].lane_word[46]``, from -60.4 to -42.3 ps in its
first move, a resize. The hold repair's progress lines name the sorter's
collect registers behind ``u_sector3`` first and then the hit ingest's
``g_stream[3]`` registers, the two groups that the clock skew makes
tight. The 1,359 changed nets are routed again incrementally.

The detailed route of the changed nets did not finish. In both routed
runs the router stopped with DRT-1231 at its start, on the same pin of a
flop, and in the fourth run again in its third pass, on another
flop. The stage's retry takes off the wire of that pin's net and starts
the router again from its first pass, with the violations of a fresh
start:

.. code-block:: text

   [ERROR DRT-1231] Pin u_track_sorter/g_lane\[3\].lane_word\[44\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 7357.
   [INFO DRT-0199]   Number of violations = 2953.
   [ERROR DRT-1231] Pin u_hit_router/g_stream\[0\].g_entry\[1\].word\[31\]$_DFF_P_/D does not have access point
   [INFO DRT-0199]   Number of violations = 8690.

Each pass takes about 20 minutes at 10 threads, and the r16 route needed
12 passes from a fresh start. The run was stopped during the third
attempt, the last that the retry allows, because it could not end in the
time left, and it wrote no database. The retry does not serve the top,
where these stops recur. The cause of the missing access points (for
example a hold buffer that legalization placed beside these flops) has
not been found.

Port skew at the top
--------------------

The port skew check compares every port register with the mean clock
arrival of all 7,713 ``clk_core`` registers, not with the port registers'
own mean. An OpenSTA session on the routed r16 top with the sign-off
parasitics found the same 864 port registers and the r16 figures to
0.1 ps. The misses fall into two groups, as the table shows.

=====================================  =======  =======  =======
Registers (leaf or branch)             SS       TT       FF
=====================================  =======  =======  =======
``u_hit_ingest/g_stream[3]`` branch,   +35.3    +53.0    +61.5
32 of 32 port registers
``clkbuf_leaf_3`` and ``_6``           +52.3    +50.8    +50.6
(``stream_valid``), ungated
``clkbuf_leaf_69`` (``in_valid[0]``)   -55.8    -47.6    -42.9
=====================================  =======  =======  =======

The ``g_stream[3]`` gate stands at the west edge (x = 2 um), and its clock
comes from ``clkbuf_leaf_40`` at x = 238 um, through two repeaters that
routing repair added, with about 100 ps of wire delay at every corner. The
branch balance had also put ``branch_delay_8`` ahead of the gate while the
branch looked early on placement estimates. The mean shrinks from 676 ps
at SS to 428 ps at FF and the wire does not, so the branch moves from
+35 ps to +61 ps, and FF is the worst corner. Vt swaps of the six cells
that clock only this branch leave +55.1 ps at FF. Removing
``branch_delay_8``, with SLVT on the four late leaves and RVT on
``clkbuf_leaf_69``, gave 47.1, 43.8 and 46.4 ps at SS, TT and FF in the
same session, with the mean moved by 0.2 ps at most. The removal needs
the two clock nets routed again. That change was evaluated in memory on
the r16 database only and is not yet in the repair stage.

Ring clock slew at the top
--------------------------

Six of the seven clock pins over 60 ps at TT in r16 hang on
``ring_leaf_4``, in two groups 145 um apart (66 to 79 um from the leaf),
which the tree step had put on one leaf at their centre. The ring step of
the repair stage split that net in this run, but the route that would
judge it did not finish. The seventh pin is
``u_core_registers/overflow_q[7]`` on ``clk_core`` (70.8 ps), which hangs
31 um away on an upper-level clock net. Moving it to the leaf net 29 um
away gave 19.8 ps in the same session. That move is not yet in the repair
stage either.

Flat and view hold timing
-------------------------

Flat hold on the worst engine-launched path of r16 (``u_sector3/trk_data``
into ``u_track_sorter/g_sector[3].collect_track``) reads 15.4 ps worse at
FF and 27.4 ps worse at SS than through the engine's views. Engine-only
and flat OpenSTA sessions split the difference by mechanism:

========================================================  =====  =====
Mechanism                                                 FF     SS
========================================================  =====  =====
5 fF port load of the views' SDC left in the arc          6.2    11.6
Arc taken from the late path, latency part                5.8    10.5
Arc taken from the late path, clock-to-output part        3.3    6.4
Engine clock pin a lumped load at the top, no RC          2.2    4.2
Ideal clock ramp in the view                              -1.9   -5.1
Rest                                                      -0.2   -0.2
Total                                                     15.4   27.4
========================================================  =====  =====

The OCV derates are not the cause, because the top applies its early
derate to each arc as flat timing does to each engine cell, and the
common path credit is zero in both (the engine and capture branches part
at the clock port). A view written before any timing in its session, with
an early derate of 0.912 on the engine instances in the timing through
the views, came within 1.2 ps of flat timing on that path at both
corners. The integration notes record the cause. The views' flow is not
changed in this run.

ECO engine
----------

The ECO stage's pre-route Vt swap reads placement estimates for the new
nets. In r17, and in the first ECO run of r18, it left +0.91 ps on those
estimates, and the routed engine's sign-off read -20.7 ps on 13
endpoints:

.. code-block:: text

   fail setup/func/SS: -0.020712 ns, u_scheduler/slots[0]$_SDFFE_PP0P_/QN
        to u_scheduler/slot_layer[3]$_DFF_P_/D; 13 of 15830 endpoints miss

The path has 21 gates after the launch flop, 7 of them RVT or LVT, and
two of the new grant gates of ``g_arbiter[5]`` add 87 ps. The base engine's own paths
all have at least +26.3 ps, so a setup margin of 25 ps on the swap reaches
only the paths that the ECO lengthened. With that margin the stage swapped
29 cells to a faster Vt (7 in r17), added 123 cells, removed 12 and moved
none, and its route converged to 0 violations in five passes. The sign-off
reads:

================  ==========  ==========
Item              r17 stage   r18 stage
================  ==========  ==========
Setup, func, SS   -20.7 ps    +8.6 ps
Hold              +8.1 ps     +8.1 ps
Cells resized     7           29
================  ==========  ==========

The whole ECO engine run then passed every check except ``record``,
whose figure was the r16 setup slack in runs/signoff.csv. The row of the
setup miss was taken out of signoff/pending.

Not run
-------

The top's route, its GDS and picture, and the whole sign-off runs of the
top and of the ECO top. ``make checks`` and the top's part of ``make
checks-eco`` (the ECO engine's scan shift, four-state and idle-power
checks were run). ``make views``. The clock change for the port skew and
the ring's clock slew, and the views' change for flat hold, were evaluated
in OpenSTA sessions only. The release's ``make signoff`` from a clean
checkout resumed up to the engine's detailed route, and ``signoff run
--release`` was not run.

Release run
-----------

``make signoff`` in a clean clone of commit 632e230 built the engine to
its detailed route and the top to its placement. The engine's route
converged as in the main build (24,856 violations after the first pass,
the same figures pass by pass), but the stage failed:

.. code-block:: text

   [ERROR ORD-0007] .../sector_engine/base/5_2_route.odb does not exist.
   Error: fillcell.tcl, 16 ORD-0007
   make[2]: *** [/opt/orfs/flow/Makefile:555: do-5_3_fillcell] Error 1

The target ran its two chains under ``make -j2``, and the flow's own make
inherited the job slots and ran the fill step beside the detailed route.
The target now builds the shared engine chain first and then runs the two
chains as two serial makes side by side. The release run was stopped at
the landing, during the route's second run.
