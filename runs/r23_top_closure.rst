r23: port registers on a branch of their own, the top's repair and closure
==========================================================================

Run r23 continues in the build folder of run r22 (clone of commit a47870d,
brought to commit ffb6a4d), which survived between sessions: both engine
revisions with their views and sign-off stamps, and the routed base top.
Only the top's repair stage and the stages after it run again.

Port registers: the cause, and a branch of their own
----------------------------------------------------

Run r22 found the hit ingest's 11 ungated ``stream_valid`` registers at
+84.8 ps after the mean arrival at SS (limit 52 ps), behind two leaf
buffers, ``clkbuf_leaf_0`` and ``clkbuf_leaf_2``. A probe session on the
routed base top with the sign-off extraction and the repair SDC read the
tree above them:

.. code-block:: text

   wire12410 BUFx16f_ASAP7_75t_SL at (122.3,196.3) in-net clknet_3_2_1_clk_core_regs out-net net12409 fanout 13
     A slow 587.3 ps   Y slow 611.2 ps
   clkbuf_leaf_0_clk_core_regs BUFx12_ASAP7_75t_L at (12.4,195.8) in-net net12409 fanout 8
     A slow 693.7 ps   Y slow 754.9 ps   input slew 278.7 ps
   clkbuf_leaf_2_clk_core_regs BUFx12_ASAP7_75t_L at (14.6,204.9) in-net net12409 fanout 5
     A slow 694.0 ps   Y slow 755.0 ps   input slew 279.9 ps
   clkbuf_leaf_3_clk_core_regs BUFx12_ASAP7_75t_L at (13.0,216.5) in-net net12411
     input slew 182.8 ps   (stream_valid[2,6,7,10], +49.9 ps)

The wire buffer itself costs 24 ps. The rest is the net behind it: the two
leaves stand 110 um west of it, at the end of a net that also feeds 11
other leaves between x = 51 and 104 um, so their inputs ramp in 279 ps,
83 ps of wire delay and 61 ps in each leaf. The registers themselves sit
at the west strip beside their ports. Six buffers named ``wire*`` lie on
clock nets in all.

The clock ECO of the repair stage now gives such leaves a branch of their
own (commit ffb6a4d): a late port register whose leaf ramps slower than
120 ps and lies more than 50 um from its net's driver gets one buffer,
50 um from the leaves towards the driver, that drives those leaves alone.
The candidates run from the slowest; the first that brings the registers
within 30 ps of the mean with no setup slack under the floor of -5 ps is
kept. Three trials on the probe chose the candidate list:

.. code-block:: text

   BUFx12f_ASAP7_75t_SL               slow +84.8 to -15.3 ps   capture setup -25.2 ps
   BUFx4f_ASAP7_75t_R                 slow +84.8 to  -3.2 ps   capture setup -14.4 ps
   BUFx2_ASAP7_75t_R                  slow +84.8 to  +3.6 ps   capture setup  -8.7 ps
   BUFx2_ASAP7_75t_R, leaves in RVT   slow +84.8 to +11.0 ps   capture setup  -1.2 ps   (kept)

The capture setup limits the move. The worst input path of these
registers, ``hit_valid[9]`` to ``stream_valid[9]``, runs through 13 hold
buffers (about 380 ps at SS) that the flow's hold repair put there while
the registers were late; an earlier capture clock costs those paths the
same time. Placing the buffer further from the leaves (70 and 90 um)
gave the same estimate to the tenth of a picosecond as 50 um; that
setting was dropped rather than explained.

Repair stage
------------

The repair stage ran on 14 threads from the routed base top with the
sign-off extraction (commit ffb6a4d in the clone). Its estimates before
the route of every wire:

.. code-block:: text

   Repair before repair                 worst slack max -31.52  min -55.93   89 slew
   Clock ECO: port_branch_0 (BUFx2_ASAP7_75t_R, leaves to their slower twin) at (63.5, 198.6) um
              drives clkbuf_leaf_0_clk_core_regs clkbuf_leaf_2_clk_core_regs of net12409, 11 registers,
              latest slow +84.8 to +11.0 ps, fast +81.2 to -1.0 ps
   Clock ECO: port_branch_1 (BUFx2_ASAP7_75t_R, leaves to their slower twin) at (63.1, 217.7) um
              drives clkbuf_leaf_3_clk_core_regs of net12411, 4 registers,
              latest slow +51.0 to +3.2 ps, fast +50.1 to -4.1 ps
   Clock ECO: port registers after Vt round 1, fast -32.6 to +42.0 ps, slow -41.6 to +42.8 ps
   Repair after the clock ECO           worst slack max -74.96  min -55.93   61 slew
   Repair after repair_design           285 buffers in 261 nets               1 slew
   Repair after setup repair            worst slack max +4.50
   [INFO RSZ-0032] Inserted 423 hold buffers.
   Repair after hold repair             worst slack max +4.50   min +8.03     1 slew
   Repair cells: 753 added, 84 resized, 149 Vt swapped, 1 moved, 0 removed

The port registers now lie within 42.8 ps of the mean at both corners on
the estimate, against +84.8 ps before. The setup miss of -75.0 ps after
the clock ECO ends at ``u_hit_router/_23039_/D``, in the hit router; which
clock change made it was not traced. Setup repair took the worst slack to
+4.5 ps (against -0.4 ps in r22).

Closure stage: trial on the base route
---------------------------------------

The closure stage's two-run form had not yet run on the top. While the
repair stage routed, both of its runs were tried in a scratch folder on
the routed base top (89 slew pins, -31.5 ps), on one thread. The first
run chose 439 Vt twins. The second stopped four times, and each stop was
mended before the stage ran on the repaired top:

.. code-block:: text

   [ERROR FLW-0996] Vt list: no cell u_hit_router/g_sector[4].g_lane[1].u_lane_gate/place8664 ...
   [ERROR FLW-0989] slew violator u_dispatcher/_08824_/B: net u_dispatcher/net10482 is not a two-pin net
   [ERROR FLW-0986] u_dispatcher/net10482: no wire path between its pins
   [ERROR FLW-0988] slew violator u_hit_router/g_stream[3].g_entry[2].word[16]$_DFF_P_/QN is not an input pin

The list lost the backslashes of escaped names when read back (it is now
written as Tcl lists, commit 2e28382). The slew splits assumed two-pin
nets and a path along the wire's segment ends; the buffer now drives the
violating pin alone, stands on the straight line between driver and pin
where no such path is found, copies the driver only where the driver is a
buffer (a copy of an inverter would change the logic), and a driver's own
pin is left to the splits of its loads (commit a99601d). The trial then
swapped the 439 twins by odb with every wire kept, placed 86 buffers and
reached the route of 146 nets.

Route of every wire, and the extracted branch
---------------------------------------------

The repair stage's route of every wire ended with 0 violations after 10
passes (28,713, 6,391, 5,031, 477, 115, 31, 19, 10, 10, 0) in 77 minutes
on 14 threads, peak 18.8 GB. The closure stage's first run then read the
sign-off extraction of that route:

.. code-block:: text

   Closure before closure   worst slack max -81.89   min -18.46   tns max -138.41   5 slew

The setup figure is ``scan_out[1]`` (and ``scan_out[0]`` at -37.9 ps),
which the flow SDC times at the core period although no top cell can
meet it there; sign-off's shift mode times the scan outputs on their own.
The func endpoints start at -7.1 ps (``u_clock_control/g_sector[3].quiet_count[0]``).
A probe session on the same extraction (repair SDC) read the rest:

.. code-block:: text

   hit_ready_q[0]$_SDFF_PP0_/D                 hold -18.46 (FF), clock via wire12412 and clkbuf_leaf_10
   u_hit_ingest/stream_valid[2]$_SDFF_PP0_/SI  hold -14.85
   u_hit_ingest/stream_valid[7]$_SDFF_PP0_/D   hold -14.81
   u_hit_ingest/stream_valid[10]$_SDFF_PP0_/D  hold -12.53
   PROBE late +148.7 u_hit_ingest/stream_valid[9]$_SDFF_PP0_/CLK   (estimate in the repair stage: +11.0)
   PROBE early -45.1 u_hit_ingest/bcr_q$_SDFF_PP0_/CLK

   wire12410/Y (BUFx16f_ASAP7_75t_SL)            32.4 ps   1619.3
   port_branch_0/Y (BUFx2_ASAP7_75t_R)   12 fF  126.5 ps   1745.8   ramp 98.7 ps
   clkbuf_leaf_0_clk_core_regs/Y (BUFx12_R)      64.9 ps   1810.7

The branch chosen on placement estimates is 138 ps later on the
extraction than the estimate said, 64 ps later than with no branch at
all: the BUFx2 drives 12 fF of real wire and two leaf inputs, and its
ramp slows the leaves too. The placement estimate of a new clock wire
(M5 resistance, straight connections) is no ground for choosing a
clock driver. The same probe then swapped the branch and the leaves by
master on the extraction, which keeps the wires:

.. code-block:: text

   as routed                                     group slow +148.7 fast +90.1
   BUFx12f_SL, leaves BUFx12_SL                  group slow  +52.4 fast +54.7
   BUFx16f_SL, leaves BUFx12_SL                  group slow  +56.6 fast +58.3
   BUFx24_SL,  leaves BUFx12_SL                  group slow  +64.6 fast +64.3
   BUFx16f_SL, leaves BUFx16f_SL                 group slow  +53.6 fast +57.1

The closure stage now does this choice itself on the extraction, removes
the tree builder's dummy loads (``clkload*``) from those leaves, and
repairs hold on the extraction before its incremental route (commits
fd97ff2 and bcbafff). Even the best master found in the probe leaves the
group about 3 ps over the limit at FF, so port skew may still miss.

Closure stage on the repaired top
---------------------------------

The first run chose 27 Vt twins on the extraction (setup margin 15 ps);
the func endpoints then met it and only the two scan outputs were left,
which the flow SDC alone times. The second run (commit 4c92633, started
by hand from the first run's list, since the extraction of the repaired
route had not changed) read:

.. code-block:: text

   Closure Vt: 27 cells swapped by odb, every wire kept
   Closure slew: u_sector1/cand_data[126] on net145, BUFx4f_ASAP7_75t_L at (233.1, 228.3) um
   Closure slew: u_track_sorter/wire4115/A on engine_trk_data\[104\], BUFx4f_ASAP7_75t_L at (145.6, 228.3) um
   Closure slew: wire18836/A on net18838, BUFx16f_ASAP7_75t_R at (179.6, 189.2) um
   Closure slew: wire19918/A on net20653, BUFx16f_ASAP7_75t_R at (388.5, 2.0) um
   Closure slew: wire19927/A on net20651, BUFx16f_ASAP7_75t_R at (388.4, 2.0) um
   Closure branch: dummy load clkload24 (CKINVDCx5p33_ASAP7_75t_L) removed
   Closure branch: dummy load clkload22 (INVx5_ASAP7_75t_L) removed
   Closure branch: port_branch_0 (BUFx2_ASAP7_75t_R) with 2 leaves, 11 registers, latest +148.7 ps
   Closure branch: port_branch_0 to BUFx12f_ASAP7_75t_SL, leaves to BUFx12f_ASAP7_75t_SL, latest +50.9 ps
   Closure branch: dummy load clkload2 (INVx6_ASAP7_75t_R) removed
   Closure branch: port_branch_1 (BUFx2_ASAP7_75t_R) with 1 leaves, 4 registers, latest +122.4 ps
   Closure branch: port_branch_1 to BUFx12f_ASAP7_75t_SL, leaves to BUFx12f_ASAP7_75t_SL, latest +40.1 ps
   Closure after the port branches   worst slack max +13.30   min -22.48   0 slew
   [INFO RSZ-0032] Inserted 42 hold buffers.
   Closure after hold repair         worst slack max +13.30   min +5.01    0 slew
   Closure cells: 47 added, 27 Vt swapped, 3 removed

The scan outputs now meet the flow SDC too (+13.3 ps is the worst setup
slack). ``scan_out[1]`` is driven from ``u_hit_ingest/_0022_`` through a
chain of wire buffers in the repaired netlist, so its -81.9 ps probably
came from a chain end on one of the late hit ingest registers; the path
was not traced.

Its incremental route of the 101 changed nets stopped at DRT-1231
(``u_track_sorter/_14064_/A``), and the retry, which destroys the wires of
the nets around that pin, read 1,882 violations after the first pass and
1,469 after the second, at 16 minutes a pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      539    893      0      9      0      1      0      0      0      7
   Short                0    110      1     18      0     14      0      2      0     64
   eolKeepOut           0    129      0     33      0      3      0      0      0     18

The metal spacing on M1 and M2 did not fall in the second pass. That run
was stopped, and the stage now routes every wire again on 14 threads, as
the repair stage does (commit 3dfec77); the cause of the spacing
violations in the incremental route was not found.

The second run was started again from its first run's list with every
wire routed (commit 3dfec77): the same edits (27 twins, 5 splits, the two
branches at +50.9 and +40.1 ps, 42 hold buffers), then a route of every
wire that ended with 0 violations after 10 passes (28,823, 6,554, 4,978, 507, 85, 25, 23, 10,
10, 0) in 70 minutes on 14 threads.

Whole sign-off runs
-------------------

Both top revisions were then run whole, side by side (``-j 6 --record``
each, from the checkout, so that the lock check applies), with CI on the
remaining cores.

``ilion_rm``: its sign-off process was stopped by the kernel for memory
(``Out of memory: Killed process 32767 (python3) ... anon-rss:14169768kB``)
16 minutes in, while the ECO top's run, CI and the ECO top's DRC windows
ran too. The checks that had ended by then:

.. code-block:: text

   PASS  lock  size  placement  design  structure  crossings  grid  equiv
   PASS  parasitics  corners  bench  coverage  power  macros
   FAIL  slack        33 of 34 items passed
         fail pending/setup/func/SS: nothing fails under the pending row ilion_rm:slack:setup/func/SS: remove the row

Setup and hold therefore pass at every corner in both modes; the only
failing item is the pending row of the r19 setup miss, now removed. The
run was not repeated in this session.

``ilion_rm_eco`` (same top layout, ECO engine merged):

.. code-block:: text

   FAIL  slack        33 of 34 items passed
         fail pending/setup/func/SS: nothing fails under the pending row ilion_rm_eco:slack:setup/func/SS: remove the row
   FAIL  lvs          7 of 8 items passed
         fail pending/shorts: nothing fails under the pending row ilion_rm_eco:lvs:shorts: remove the row
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 171.55 ps (at most 60), u_hit_router/g_sector[4].g_lane[0].lane_valid_q$_SDFF_PP0_/CLK; 1 of 7826 pins over
         fail slew/shift/TT: 171.55 ps (at most 60), (same pin)
   FAIL  gatesim      11 of 22 items passed
         fail final/test=workload,conflict_rule=eco: fails from seed3: BENCH FAIL [workload] cycle 26: ring output byte outside a frame
         ... the same for all 11 tests, final netlist, third random initialisation only
   PASS  routing  ir  rtl  constrained  exceptions  sdc  mutants  (and the checks listed above)

The LVS short of r19 is gone: the ECO stage's keep-out inside the
engine's abstract holds on the merged top. Port skew passes (the clocks
check fails only on clock-pin slew).

Clock-pin slew: ``lane_valid_q`` of hit router sector 4 lies directly on
the net of leaf buffers behind ``wire12410`` (the tree builder's
placement). In r22 the clock ECO moved it to a leaf (261.9 ps there on the
estimate); in r23 the port branch shortened that net, its placement
estimate then read the pin under 60 ps, and it stayed. On the extraction
it reads 171.55 ps at TT. The closure stage, which works on the
extraction, does not move registers to leaves yet.

Gate-level simulation: only the final netlist with the third random
initial state fails, on the register ring's output at ring cycle 26; the
same tests pass on the synthesized netlist and with the other
initialisations, and equivalence passes (with ``scan_en`` and
``scan_mode`` at 0). The cause was not found in this session. One lead, not
tested: the repair stage's ring leaves step hangs the ring's reset
synchronizer output (``u_clock_control/u_ring_reset_sync/rst_out``), four
``ring_out_data`` registers and two others on the ``ring_group_*``
buffers, one clock buffer deeper than the rest of the ring, and a
zero-delay simulation can let a deeper clock capture data launched at the
same edge, which static timing does not see as a failure.

The ECO top's run ended after 84 minutes (DRC alone 5,018 s of
windows):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst wire19924/A 0.3896 ns (at most 0.32), u_hit_ingest/_0831_/A 0.3214 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst wire19924/A 0.3842 ns (at most 0.32)
   PASS  drc          3 of 3 items passed
   OPEN  frozen       error run: frozen.start is the final layout itself  (the 'tool:' row)
   OPEN  goals        error eco_cells_changed: this run measured no figure cells_added  (the 'tool:' row)
   figures: setup_slack_ns=0.009068 hold_slack_ns=0.00551 power_mw=455.13 wire_length_um=7.6021e+05
   SIGNOFF FAIL ilion_rm_eco (not signed off): 23 passed; failed: gatesim, lvs, slack, clocks; open: frozen, electrical, goals

Setup is +9.1 ps and hold +5.5 ps at sign-off (r19: -27.3 and +6.1 ps).
The slew pins of r19 are gone; the route of every wire after the closure's
splits made a new long wire at ``wire19924/A`` (389.6 ps). The frozen
check still refuses a layout compared with itself, so the two 'tool:'
rows stand. runs/signoff.csv holds the ECO top's new figures.
