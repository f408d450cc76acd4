r26: top mended for a count restart and overlapping resets, new layout
=====================================================================

Run r26 changes the top's RTL in two places and the whole sign-off target
in one, and starts a new layout of the top from synthesis. The engine's
RTL, flow and views are unchanged. The machine of runs r22 to r25 was
replaced, so the run starts from an empty build folder (a clone of the
release commit, with the changed top RTL copied in before it was
committed).

Track sorter and a count restart
--------------------------------

The sorter ran on the phase alone. A restart of the count by ``hit_bcr``
in mid-period left the collection open for up to 47 cycles, so an
engine's second pair was dropped, and a restart at or after phase 18 ran
the rank and output steps again from the same valid bits, so a burst left
twice. A restart now ends the period in progress. A burst that has started
runs its four output cycles through the restart, a burst still waiting
leaves right after it, and the collection keeps a closed flag per engine,
so that a closed period can wait for the sort bank while other engines'
pairs are taken. The rank now takes one cycle after the load (all 16
entries at once, 120 comparators), because a period that waits for the
sort bank must reach it before its engines can send again, and the old
16-cycle rank left no room for that. The rule is in *Ilion-RM
Interface*, section 7.6.

A review of the change worked each restart phase, restarts 1 to 8 cycles
apart and random traffic through the changed units, and found no lost or
repeated track. Its seven cases are in the design review (T1 to T7), and
the text of section 7.6 was corrected by T1, T2 and T4.

STATUS.RELOAD across overlapping resets
---------------------------------------

The ring side could acknowledge the core's reload notice at ring edges 1
to 3 after ``rst_ring_n`` fell, before its own reset took effect. The
core, leaving its reset, then dropped the notice, and the ring reset
cleared ``STATUS.RELOAD`` with nothing left to set it again. The core now
synchronizes ``rst_ring_n`` itself (a second ``reset_sync`` on
``clk_core``) and keeps the notice while that copy shows the ring in
reset.

make signoff
------------

``signoff_run`` accepted exit status 1 (SIGNOFF FAIL) and wrote the stamp,
and the ``signoff`` recipe ignored every part's status. A stamp is now
written only for exit 0 (PASS, OPEN or PARTIAL), and the recipe runs
every part, collects each status (``wait`` on each process id of the two
parts that run side by side) and fails when any part failed. A copy of the
Makefile run with a stand-in ``make`` that fails one named part, and with
a stand-in ``signoff`` that exits 0, 1 or 2, failed the target for each
failing part and wrote the stamp only for exit 0.

Testbench
---------

Two runs were added to the top testbench, and ``dispatch`` and
``sorter`` now run as one (``dispatch_sorter``) to stay within twelve.
``restart`` registers ``hit_bcr`` at every phase 0 to 23 with 14 tracks
pending, with pairs of one engine before and after the restart at the
least interval the top allows (29 cycles at the sorter), and checks the
cycle in which every track leaves. ``reload`` runs both resets of 100 ns
with the second starting 0 to 90 ns after the first, in both orders, and
reads ``STATUS``. On the RTL of commit 1fcbc3a both runs fail and the
other ten pass:

.. code-block:: text

   fail run/test=restart: cycle 1455: unexpected track 601a0010b1860082 (sector 3 slot 0 ...)
                          cycle 3762: track never sent: c01a000000000108 (sector 6 slot 0 ...)
   fail run/test=reload:  cycle 7853: ring reset 40 ns after the core reset: STATUS reads 00000000
                          (the same for 50 to 90 ns; 6 mismatches)

On the mended RTL all twelve runs pass, in 12.1 s of simulation against
9.1 s for the eleven runs before (``rtl_simulation_s`` of the bench
check). The case of two restarts at most 4 cycles apart is not run.

Layout
------

A first synthesis and placement of the mended top read the sorter's
output path among the worst at SS (the flow's own estimate, before the
tree):

.. code-block:: text

   wns max -41.62   u_clock_control/g_sector[7].quiet_count[1] -> u_hit_router/...lane_word[8]
            -41.0   u_hit_ingest/phase[2] -> u_track_sorter/g_lane[3].lane_word[51]

The phase compare at the start of that path is now registered
(``late_phase``), and the top was synthesized and placed again from the
RTL of this record's commit:

.. code-block:: text

   ilion_rm top logic       43,827 cells, 5,970.8 um2 (synthesis)
   design area              184,755 um2, 85% utilization (detailed placement)
   tns max -2732.16
   wns max -57.09           u_clock_control/g_sector[7].quiet_count[1] -> u_hit_router/g_sector[6].g_lane[0].lane_word[11]

No sorter path is among the ten worst. The worst paths are the clock
control's into the router lanes, the same class that the final report of
run r22 read worst (-31.5 ps after routing) and that the repair and
closure stages took on. The later stages follow as they end.

The engine was rebuilt in the same folder from commit 1c5aac9 (its
inputs are those of commit 1fcbc3a). Its repair stage found no slew,
setup or hold miss, so the views come from the routed engine unchanged,
and its whole sign-off run (from the project's root, lock included)
repeats the figures of runs r18 and r21:

.. code-block:: text

   SIGNOFF PASS sector_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns 0.026268   hold_slack_ns 0.008229   ir_drop_pct 0.336   power_mw 55.69   synth_cells 75733

The ECO stage on the rebuilt engine added 123 cells, removed 12, moved
none and resized 29, as in run r21, and the ECO engine's whole sign-off
run passed again:

.. code-block:: text

   SIGNOFF PASS sector_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   setup_slack_ns 0.007534   hold_slack_ns 0.008117   eco_cells_changed 123

The top's tree step on the mended top (29 minutes beside the ECO engine's
route) inserted 6,342 hold buffers (r22: 6,347) and left setup at
-45.9 ps on 186 endpoints (the flow's estimate, flow SDC):

.. code-block:: text

   final |  1264 resized | 158 inserted | WNS -45.876 | 186 endpoints | u_hit_router/g_sector[6].g_lane[0].lane_word[10]/D
   [INFO RSZ-0032] Inserted 6342 hold buffers.

Global routing does not converge
--------------------------------

The global route of the mended top ran its 30 extra iterations, and more,
while its overflow grew. It was stopped in its second round of extra
iterations. The congestion reports it wrote on the way:

.. code-block:: text

   congestion-5.rpt    13,893 tracks of overflow in 10,659 tiles
   congestion-10.rpt   24,521
   congestion-15.rpt   27,537
   congestion-20.rpt   32,137   (78% in x 320 to 380 um, y 160 to 240 um)

That area is the band in front of engines 2 and 6, where the track sorter
sits, and the nets in its tiles are the sorter's. The placement held its
density target: every 20 um of the band reads 33 to 38% cell use from
x 300 to 440 um, where the sorter's cells are. The demand is in the wires.
The one-cycle rank compares every pair of entries, so each of the 16
magnitude buses (14 bits) reaches 15 comparators, and 120 comparator
outputs reach the 16 counts. The sorter grew from 9,787 cells (1,444.7 um2)
to 16,377 cells (2,240.2 um2).

A probe routed each placement globally before the tree (same layers and
adjustment, congestion allowed, 10 extra iterations), for the earlier
sorter, the mended one and a variant that ranks two entries per cycle
over eight cycles with the comparators of the earlier design:

.. code-block:: text

   sorter                      sorter cells   overflow   wire length (um)
   earlier (commit 1fcbc3a)         9,787        1,220          794,022
   one-cycle rank (this commit)    16,377        6,958          914,471
   two entries per cycle           10,228        1,423          796,904
   four entries per cycle          11,803            1          827,138

The two-entry variant was then taken through the tree step and the
flow's own global route (its RTL is a probe, not committed, and was not
simulated). The route converged where the mended top's had diverged:

.. code-block:: text

   congestion-5.rpt    1,627 tracks of overflow
   congestion-10.rpt   1,423
   congestion-15.rpt     611
   Took 511 seconds: global_route ... -congestion_iterations 30   (no overflow left)

Its repair after global routing then matched run r22's (1,182 buffers and
361 hold buffers there, with ``scan_out[0]`` left at -66.6 ps):

.. code-block:: text

   [INFO RSZ-0038] Inserted 1217 buffers in 472 nets.
   setup after repair  -11.902 ps on 3 endpoints, worst scan_out[0]
   [INFO RSZ-0032] Inserted 723 hold buffers.

So a rank over several cycles is the way on. It changes the leave
times after a restart: a waiting burst can leave only once it is ranked
(about 11 cycles after its load with two entries per cycle), and the
margin on the 27 cycles between two pairs of an engine shrinks to one
cycle in the worst case worked by hand. The rule of section 7.6, the
testbench's expected cycles and a review of the change follow from it,
before the top is laid out again.
