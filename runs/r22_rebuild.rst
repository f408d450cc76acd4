r22: second rebuild from a clean checkout, the top through detailed routing
===========================================================================

The build folder of run r21 was lost with its machine. Run r22 rebuilds
the design again from a clean clone of commit a4dfab2 (flow of commit
371d7e4) into an empty build folder, on 15 cores and 47 GB, with the
stages run side by side as in r21. On this machine the stages took about
the times of runs r13 to r16, half those of r21.

Sector engine, both revisions
-----------------------------

The base engine went from synthesis to its views in 2 h 4 min on 8
threads, 1 h 45 min of it to the final report. Its route, timing, repair
and views repeat runs r16, r18 and r21:

.. code-block:: text

   routing passes    24856  4067  3053  97  1  1  0 (7 passes)
   final report      worst slack max 26.27   worst slack min 8.23
   views             register latency slow 254.1 ps, fast 160.5 ps

The ECO stage took 42 minutes to its views (peak 25.5 GB) and gives the
cells and keep-out lines of r21:

.. code-block:: text

   ECO keep-out: 18 rectangles beside the core, 2 signal nets of the base route with wires there
   ECO cells: 123 added, 12 removed, 0 moved, 29 resized
   Number of violations = 1256, 138, 145, 18, 0
   ECO keep-out: no signal wire beside the core

Both revisions were signed off again in whole runs on the rebuilt
databases (``-j 5 --record``). Every figure equals r21, so
runs/signoff.csv is unchanged. As in r21 the lock check reported itself
not applicable in the clone, whose parent folder holds no lock.

.. code-block:: text

   SIGNOFF PASS sector_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.026268 hold_slack_ns=0.008229 power_mw=55.692
   SIGNOFF PASS sector_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.007534 hold_slack_ns=0.008117 power_mw=55.716 eco_cells_changed=123

Scan shift (four chains of 1,946 and 1,947 flops, 7,787 in all) and
four-state simulation pass on the final netlists of both revisions
(``make scan-shift-engine four-state-engine``, and the same with the ECO
netlist into build/checks/eco).

Top level
---------

Synthesis, floorplan and placement ran beside the engine. The tree step
(14 minutes) and global routing (41 minutes) repeat r21: 6,347 hold buffers
in the tree step, no overflow at 847,789 um, 361 hold buffers and
``scan_out[0]`` left at -66.6 ps on the global-route estimate. The global
route step's time splits as follows:

.. code-block:: text

   Took 298 seconds: pin_access
   Took 413 seconds: global_route ...
   [INFO RSZ-0038] Inserted 1182 buffers in 482 nets.
   Took 1031 seconds: repair_design -verbose
   [INFO RSZ-0032] Inserted 361 hold buffers.
   Took 442 seconds: repair_timing -setup_margin 0 -hold_margin 15 ...

Detailed routing took 1 h 43 min on 12 threads (peak 15.0 GB) and ended
with 0 violations and 0 antenna violations in 10 passes, as the route of
every wire did in r19 (29,416 in the first pass there):

.. code-block:: text

   Number of violations = 28747, 6717, 5169, 553, 159, 92, 35, 5, 5, 0
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 759419 um.
   Design area 184977 um^2 85% utilization.

The flow's final report (flow SDC, the flow's own extraction) reads
before the repair stage:

.. code-block:: text

   tns max -1285.03
   wns max -31.52    u_clock_control/g_sector[3].quiet_count[1] to
                     u_hit_router/g_sector[2].g_lane[0].lane_valid_q
   hold    -59.70    u_dispatcher/g_sector[2].pin_word[0][30] to u_sector2
   max slew          87 pins over 320 ps, worst wire19927/A at 452.4 ps

These are the misses that the repair stage takes on with the sign-off
extraction (r19 started from -61.4 ps and 48 slew pins). Repair stage
------------

The repair stage was started after the final report (14 threads, commit
a47870d). Its extraction and repairs took 15 minutes, and its route of
every wire had not ended when these records were written, so the figures
below are the stage's estimates on the sign-off extraction, before the new
route:

.. code-block:: text

   Repair before repair
   worst slack max -31.52
   worst slack min -55.93
   Clock ECO: port registers before, fast -37.4 to +81.2 ps, slow -51.9 to +84.8 ps
   Clock ECO: 4 cells given a Vt twin, 0 balance buffers removed, 2 registers moved
   Clock ECO: port registers after bypasses, removed branches as predicted, fast -34.0 to +74.7 ps, slow -43.3 to +69.1 ps
   [INFO RSZ-0032] Inserted 407 hold buffers.
   Repair after hold repair
   worst slack max -0.42
   worst slack min 8.03
   Repair after hold repair: 1 slew and 0 capacitance violations
   Repair cells: 743 added, 78 resized, 153 Vt swapped, 1 moved, 0 removed

Against r19 (+10.0 ps of setup, 976 hold buffers, 1,116 cells added) the
stage reads -0.4 ps of setup and needs fewer hold buffers. The clock ECO
found no balance buffer to remove this time: in r19 it removed
``branch_delay_8`` ahead of the ``g_stream[3]`` gate and brought every port
register within the 52 ps limit, while here the port registers still
spread to +74.7 ps at FF after its Vt twins. Port skew is therefore
expected to fail at sign-off on this tree. A separate OpenROAD session on the routed base top (before the repair
stage's changes) with the same extraction, the repair SDC and the clock
ECO's own procedures for port registers and arrivals named the late
registers. Eleven are over the limit, all of them the ungated
``u_hit_ingest/stream_valid`` registers on two leaves behind one buffer
that the flow's wire repair (``repair_design``, which names its buffers
``wire*``) put into the tree's clock net:

.. code-block:: text

   PROBE port registers: 863
   PROBE late +84.8 ps u_hit_ingest/stream_valid[9]   slow +84.8 fast +81.2
         via clkbuf_leaf_0_clk_core_regs wire12410 clkbuf_3_2_1_clk_core_regs ...
   ... 10 more stream_valid registers on clkbuf_leaf_0 and clkbuf_leaf_2, +84.3 ps and up
   PROBE late +49.9 ps u_hit_ingest/stream_valid[10]  via clkbuf_leaf_3_clk_core_regs wire12412 ...
   PROBE late +41.1 ps u_track_sorter/g_lane[0].lane_valid  via clkbuf_leaf_91_clk_core_regs ...
   PROBE over 52 ps late: 11

The clock ECO gave both leaves an SLVT twin, which took them to +69.1 ps
at SS and +74.7 ps at FF, and it has no other move for them: it removes
only the tree step's own balance buffers. The cause is the same as the
stream_valid group of r18 (then +52.3 ps): these registers sit at the
west edge, far from their branch, and the buffers ``wire12410`` and
``wire12412`` that the wire repair put on the clock nets add
their delay to these leaves alone. The fix belongs in the tree step, as
the plan asks for the hit ingest's port registers: a branch of their own,
balanced to the mean, so that no repair buffer lands on it. A bypass of
such a buffer in the clock ECO is the fallback on a routed database.

Open
----

The build folder holds the routed base top (``final.done``), both engine
revisions with their views and sign-off stamps, and the engine checks.
If it survives, the next stages are the top's repair (extraction, repair
and a route of every wire, about 2 h), the closure (extraction, Vt
selection, odb swap and an incremental route of the split nets), the whole
sign-off runs of both top revisions, and the checks. If it is lost, the
chain to this point takes about 4 h 50 min again.

Port skew will fail on this tree (above), so the top's tree step must
change before the top can pass, and that reruns the top from its tree.

The global-route step spends 17 minutes in ``repair_design`` (1,182
buffers in 482 nets) and 7 in ``repair_timing``, which ends on
``scan_out[0]`` at -66.6 ps: the flow SDC times the engines' chain ends
to the scan outputs at the core period, which no top cell can meet. A
false path for setup to the scan outputs, as for the scan inputs, would
save that time, but it is an input of the floorplan stage, so it waits for
the next rebuild that starts there.
