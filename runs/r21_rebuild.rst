r21: both levels rebuilt from a clean checkout, the ECO engine inside its abstract
===================================================================================

The build folder of run r20 was lost with its machine, so nothing of the
r20 databases survived. Run r21 rebuilds the design from a clean clone of
commit 19b15dc (flow of commit 5dad5c9) into an empty build folder, with
``make views-engine``, ``make place-top``, ``make final-top`` and
``make views-engine-eco`` side by side, on 15 cores and 47 GB. The stages
ran about twice as long as in earlier runs on the same thread counts.

Sector engine, base revision
----------------------------

The engine went from synthesis to its views in 3 h 6 min on 8 threads
(detailed routing 88 minutes, peak 24.7 GB). Every figure repeats run r16
and the repair stage of run r18:

.. code-block:: text

   routing passes    24856  4067  3053  97  1  1  0 (7 passes)
   final report      worst slack max 26.27   worst slack min 8.23
   repair stage      Repair cells: 0 added, 0 resized, 1 Vt swapped, 0 moved, 0 removed
   views             register latency slow 254.1 ps, fast 160.5 ps

ECO engine inside its abstract
------------------------------

The ECO stage now obstructs the engine outside its abstract's
obstruction on M1 to M6 before its route (commit 5dad5c9). It found two
nets of the base route there, routed them again with the ECO's nets, and
its own check found no signal wire beside the core:

.. code-block:: text

   ECO keep-out: 18 rectangles beside the core, 2 signal nets of the base route with wires there
   ECO cells: 123 added, 12 removed, 0 moved, 29 resized
   Number of violations = 1256, 145, 18, 0
   ECO keep-out: no signal wire beside the core

Top level
---------

Synthesis, floorplan and placement ran beside the engine. The tree step
took 33 minutes on 4 threads and inserted 6,347 hold buffers, with
+0.97 ps of setup and +15.0 ps of hold (the flow's margin) at its end.
Global routing took 52 minutes and ended without overflow at 847,789 um
(r16: 852,797 um); its repair left two output paths of the scan chains
(worst ``scan_out[0]``, -66.6 ps on the global-route estimate) and
inserted 361 hold buffers:

.. code-block:: text

   Total          7426878       1304465           17.56%             0 /  0 /  0
   final |  0 |  218 |  50 |  0 |  2 | +0.0% | -66.568 | -73870.4 | -97.5 |  2 | scan_out[0]
   [INFO RSZ-0032] Inserted 361 hold buffers.

The detailed route was not started in this run: at about twice the
earlier stage times it would not have ended inside the session.

Closure stage: Vt twins kept on their wires
-------------------------------------------

In run r20 the resizer's Vt swaps cost 353 nets their wires, so the
closure stage had to route them again, and with them every other wire.
The ASAP7 Vt twins differ only in their implant layers (RVTN and RVTP
against LVTN and LVTP in the cell LEFs, pins and obstructions equal), and
an odb ``swapMaster`` to a twin kept every wire in a probe on a small
routed block (197 cells swapped, 431 routed nets before and after). The
closure stage therefore runs twice (commit 371d7e4): the first run lets
the resizer choose the twins on the sign-off extraction and writes them
to a list; the second reads the repaired database afresh, swaps the
listed cells by odb, fails if a net loses its wire, splits the three slow
wires and routes only the split nets, incrementally. This form has not yet
run on the top.

Sign-off runs and own checks
----------------------------

Both engine revisions were signed off again in whole runs on the rebuilt
databases (``--record``, runs/signoff.csv). The lock check reported
itself not applicable in that clone; it passed in the r18 runs, and the
limits files in signoff/ have not changed since.

.. code-block:: text

   SIGNOFF PASS sector_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.026268 hold_slack_ns=0.008229 power_mw=55.692
   SIGNOFF PASS sector_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.007534 hold_slack_ns=0.008117 power_mw=55.716 eco_cells_changed=123
     frozen 7 of 7 items passed; placement: frozen.except allows 12 changes

The ECO engine's setup slack is +7.5 ps against +8.6 ps in run r18, whose
route had no keep-out; the worst path has not been compared with r18's. Scan shift (four chains of 1,946
and 1,947 flops, 7,787 in all) and four-state simulation pass on the
final netlists of both revisions (``make scan-shift-engine
four-state-engine``, and the same with the ECO netlist).
