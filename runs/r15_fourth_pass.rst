r15: fourth pass, narrow grid stacks, chains ending on reset flops
==================================================================

Both levels were built again from synthesis with the flow of commit
1c80fd7. Against r14 the flow gives each engine bank a clock leaf of its
own, turns grouped chains towards their scan_out pin, ends every chain on a
flop with a reset, repairs hold at the engine's hit and candidate inputs
against -20 ps in the flow SDC, aims slew repair 5% under the limit, and
keeps two cut columns in each of the top grid's M2-to-M7 via stacks.

Sector engine
-------------

The engine went from synthesis to its views in 106 minutes on 8 threads,
its floorplan twice because the flow SDC changed in between.
Detailed routing took 44 minutes (26,304 violations down to none in six
passes, 24.2 GB).

.. code-block:: text

   after the tree    worst slack max 30.09   worst slack min 15.00
                     [INFO RSZ-0032] Inserted 3617 hold buffers.
   global route      worst slack max 15.08   hold met, no slew violation
   final report      worst slack max -7.12   5 setup and 24 slew violations

The whole sign-off run gives SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.007118 ns (at least 0), u_fit/u_award/decrement1$_SDFF_PP0_/QN
                      to u_fit/u_slot0/row_bin[1][0]$_DFF_P_/D; 5 of 15796 endpoints miss, by 0.02237 ns in all
   FAIL  electrical   fail slew/func/FF: 42 pins over; worst u_fit/_5188_/A 0.3755 ns (at most 0.32)
   FAIL  clocks       fail pending/slew/func/TT: nothing fails under the pending row
                      sector_engine:clocks:slew/func/TT: remove the row
   figures: setup_slack_ns=-0.007118 hold_slack_ns=0.010961 power_mw=55.475

Hold now passes at +11.0 ps, and so does the clock slew that the shared
bank leaf caused in r14. Their pending rows are removed. The engine's scan
shift and four-state simulations pass on its final netlist. Every chain
now ends on a flop with a reset, so scan_out is known after reset:

.. code-block:: text

   SCAN-SHIFT PASS sector_engine
   four-state: sector_engine reset 4 cycles, 400 cycles checked, 0 with an unknown control output
   FOUR-STATE PASS sector_engine

All 42 slew violations lie on one net, ``u_fit/net13136``, through which a
placement BUFx24 drives the award's decrement enable to 102 bin registers.
The setup misses are on the same net. The flow's estimate at global route
kept its slew under the 304 ps target, and routing then added 22 ps of
delay, the same loss as in r14, where the net was driven by a BUFx16f.

The repair stage (``make repair-engine``) split that net for slew and
estimated setup at +17.1 ps with four added cells. Its reroute converged
(152, 9, 9, 0 violations), but its sign-off run
(``-D variant=repair``) read setup at -30.6 ps on 16 endpoints and slew of
335 ps on 27 pins, as in r14. The repaired variant is therefore not used.
Replicating the decrement enable's register, or a fanout limit in the
flow SDC so that placement builds a tree for it, is the next step.

Top level
---------

Placement of the top took 13 minutes. Its first placement
stopped in the scan stitch, because one slice of grouped flops held no
flop with a reset:

.. code-block:: text

   [ERROR FLW-0948] chain 0 on clk_core has no flop that may end it

Of the top's 7,822 scan flops only 620 have a reset. Such a slice now swaps
its last flop for the nearest one that may end a chain, from a slice that
keeps another:

.. code-block:: text

   Scan chain 0 on clk_core ends on u_hit_router/g_sector\[4\].g_lane\[0\].lane_valid_q$_SDFF_PP0_ from another slice
   Scan chain 3 on clk_core ends on u_dispatcher/g_sector\[3\].head_age\[4\]$_SDFFE_PP0N_ from another slice

The grid's M2-to-M7 stacks now keep two cut columns at each rail. On the
floorplan database their pads are 0.106 um wide on M3 (V2), 0.118 um (V3)
and 0.124 um (V4), in place of about 0.51 um.

Before the tree, the top's tree alone was built on the placement, and its
arrivals were grouped by clock gate (placement parasitics, clock wires on
M5). With the tree builder's 48 delay buffers, the sorter's gated branches
arrive 2 to 5 ps ahead of the 875 ungated registers at SS (483 to 486 ps
against 488 ps) and its output gate 21 ps ahead. ``-balance_levels`` gave
the same tree. Whether the branches drift late at global route, as r14
measured, was not measured in this run. The tree step took 8 minutes:

.. code-block:: text

   Engine clocks: top registers at 668.9 ps, target at the pins 418.1 ps
   Engine clocks: u_sector1 pin at 371.8 ps, -46.3 ps from the target
   Engine clocks: u_sector3 pin at 461.0 ps, +42.9 ps from the target
   [INFO RSZ-0032] Inserted 6152 hold buffers.
   worst slack max -1.78
   worst slack min 15.00

Global routing has no overflow (849,789 um). Its repair added 587 hold
buffers and left setup at -45.6 ps on three endpoints, the worst on the
path from the new chain end ``u_hit_ingest/stream_valid[8]`` to
``scan_out[1]``, and 79 slew violations.

Detailed routing on 8 threads took 1 h 34 min, against 3 h 13 min in r14,
and peaked at 12.7 GB, against 38.3 GB. The violations left after pass 4
were spread over M2 to M6, with no cluster at the grid's stacks:

.. code-block:: text

   passes 0 to 9     27652  6321  4666  398  97  11  6  1  1  0
   [INFO DRT-0267] cpu time = 09:44:32, elapsed time = 01:33:38, memory = 9285.40 (MB), peak = 12676.66 (MB)

The GDS merged with the engine's GDS view. The flow's final report reads
setup at -59.9 ps (12 endpoints), hold at -13.1 ps (29 endpoints) and 145
slew violations.

Top sign-off
------------

The top's first whole sign-off run on a routed database took 79 minutes,
most of them in its DRC check (446 sampled windows of 2,226), and gives
SIGNOFF FAIL with 21 checks passed:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.059936 ns, u_dispatcher/g_input[0].word[34]$_DFF_P_/QN
                      to u_core_registers/g_counter[3].pulses[1]$_SDFF_PP0_/D; 11 of 17101 endpoints miss
                      fail hold/func/FF: -0.00942 ns, u_sector7/trk_data[26] to
                      u_track_sorter/g_sector[7].collect_track[0][26]$_DFF_P_/D; 73 of 17132 endpoints miss
   FAIL  electrical   fail slew/func/SS: 145 pins over; worst u_hit_router/_17111_/Y 0.5039 ns (at most 0.32)
   FAIL  clocks       fail port_skew/func/SS/clk_core: 0.056743 ns (at most 0.052); 133 of 864 port registers over
                      fail slew/func/TT: 97.758 ps (at most 60), u_register_ring/ring_out_data[5]$_SDFF_PP0_/CLK
   FAIL  ir           fail drop/VDD: 2.9627 % (at most 1.75), 20.7 mV at u_sector2
                      fail drop/VSS: 3.1081 % (at most 1.75), 21.8 mV at u_sector1
   FAIL  structure    fail unread_input: 58 unread inputs not listed
   FAIL  crossings    fail unlisted/func: 401 crossings with no [[crossing]] entry

The lock, placement, size, grid, design, equiv, macros, parasitics,
corners, coverage, routing, power, lvs, bench, exceptions, constrained,
sdc, rtl, mutants, drc and goals checks pass. The DRC check reads 245,700
markers in 18 rules that stock blocks break too, which it does not judge.
The levels check fails while the engine's own run fails.

The 58 unread inputs are the reserved bits 28:0 of both candidate words,
which no engine reads. The crossings are the register ring's handshake
(four synchronized flags, the held address, write data and read data), the
core reset into the ring domain, and the scan inputs into the engines'
chains. Both are now listed in the configuration, with their reasons, and
a run of each check alone passes. The scan inputs are listed as static, so
that entry is taken on its reason and not verified.

A separate run of the mutants, gatesim, levels and goals checks, started
while the DRC check ran, gave:

.. code-block:: text

   OPEN  gatesim      11 of 22 items passed
                      fail synth/test=idle: fails from seed1: BENCH FAIL [idle] cycle 1: trk_valid 1100
   PASS  mutants      2 of 2 items passed
   FAIL  levels       fail sector_engine: build/signoff/sector_engine/report.json says FAIL

Every run passes on the final netlist from all four starts. On the
synthesized netlist all eleven failed from the first random start in the
same way: trk_valid read 1100 in the bench's first cycle, and tracks of
sectors 3 and 7 came out without candidates. The bench's track monitor
judged the outputs from time zero, before the reset had reached the
sorter's output registers, which start at random. It now waits for the
first release of rst_core_n, as the assertions did already, and the
gatesim check then passes 22 of 22 runs (both netlists, all four starts). The whole run, whose gatesim check read the bench before the fix,
reported the same eleven failures.

The IR drop is the top's largest miss. The engines draw their current
through the M7 straps at a 10.8 um pitch, and the worst points lie over
the upper row of engines.

Own checks on the final netlists
--------------------------------

.. code-block:: text

   SCAN-SHIFT PASS ilion_rm            (37 chains: the top's 5 and the engines' 32)
   FOUR-STATE PASS ilion_rm
   IDLE POWER RATIO 4.01% (limit 15%)  full load 200.97 mW, idle 8.05 mW, typical corner
   check_slvt      whole design 19.56%, engine 19.70%, top 17.67%
   check_utilization channels 11.070 um

Flat timing of the whole hierarchy (both netlists, the top's and each
engine's extracted parasitics) fails:

.. code-block:: text

   mode  corner  setup WNS  setup TNS  hold WNS  hold TNS
   func  SS        -152.1     -823.6     -12.3    -206.3
   shift SS         366.3        0.0     -12.3    -206.3
   func  FF         164.0        0.0     -24.3   -2292.6

The worst setup path enters ``u_sector3`` from an INVx4 in the hit router
that drives 85 fF, and the slow ramp costs the engine's first buffer
715 ps. The engine's Liberty view does not show that, so the sign-off run
reads -59.9 ps. Hold from ``u_sector7``'s track outputs reads 15 ps worse
flat than through the view.

The first flat run also failed on 6,001 drivers without parasitics. The
script looks up each such driver's loads only up to 5,000 and counts all of
them as loaded above that. A look at each level alone showed that they are
the tree's dummy loads (609 in each engine, 687 at the top), unused bank
outputs, engine outputs that the top leaves open and unread reserved
inputs, none with a load. The limit is now
20,000, and the second run reads 0 loaded drivers without parasitics, with
the same slacks.

The IR-share check fails:

.. code-block:: text

   FAIL  summed static IR drop 0.3667% + 3.1081% = 3.4749%, at most 2.5%

Repair on the routed top
------------------------

The repair script now serves both levels (``make repair-top``). On the
top it estimated, with the sign-off parasitics:

.. code-block:: text

   Repair before repair      worst slack max -59.94   worst slack min -10.01   145 slew violations
   Repair after hold repair  worst slack max   8.00   worst slack min   5.00     3 slew violations
   Repair cells: 247 added, 161 resized, 0 removed

Its reroute of 808 nets was stopped in its first pass, so that the DRC
check got the cores. It has not been judged.

Testbench and mutants
---------------------

The top bench's ``bcr`` run now ends with scrub passes against hit writes
(three rounds that sweep new words behind the scrub pointer, three that
queue invalidating writes behind bursts), and the engine bench's
``worst`` run steps a row maximum down by an award. Mutant runs on the
testbench of commit acbb71e:

.. code-block:: text

   top      26 of 30 caught (was 26), 17 of 20 in control logic (was 15)
   engine   28 of 30 caught (was 27), 18 of 20 in control logic (was 18)

The survivors below were worked through by reasoning, not proved. Each
changes no port value under legal inputs:

==========  ==========================================  ==================================================
Mutant      Place and change                            Reason it shows at no port
==========  ==========================================  ==================================================
Top 5       fit_array, slot 0 count bit 18 stuck at 0   the bin of that bit never receives a vote
Top 7       fit_slot, ``!hit_plus`` stuck at 1          equal plus and minus bins give equal new values
Top 8       fit_row_max, row 4 index inverted           the node covers bins that are never voted
Top 17      engine_control, ``pair_bx1`` loaded always  read only at pair start, one cycle after the pair
Top 98      read_scheduler, ``reads_left`` bit stuck    slot 0 still has 16 or more reads in that time
Top 102     candidate_dispatcher, ``count != 0`` at 1   an empty queue has no partner and age 0
Top 105     register_ring, ``response_op[1]`` flipped   the handshake state rewrites it before sending
Engine 21   fit_slot, slot 1 row 5 plus count bit       bin 28 lies above row 5's plus range
Engine 34   fit_slot, slot 1 row 2 ``take_plus``        row 2's plus bin is never below 12
Engine 103  segment_unit, ``stage1_valid`` reset to 1   the phantom stage carries no slot result
Engine 107  fit_array, scoreboard clock enable on       changes power only
==========  ==========================================  ==================================================

Results
-------

The table compares this run with r14.

=====================================  ======================  ======================
Figure                                 r14                     r15
=====================================  ======================  ======================
Engine setup, func SS (sign-off)       +15.4 ps                -7.1 ps, 5 endpoints
Engine hold, func FF (sign-off)        -2.0 ps, 2 endpoints    +11.0 ps
Engine slew (sign-off)                 320.4 ps on 2 pins      375.5 ps on 42 pins, one net
Engine clock slew, TT                  79.8 ps on 3 pins       passes
Engine four-state simulation           fails (scan_out)        passes
Top tree, run time                     14 min                  8 min
Top hold buffers after the tree        7,514                   6,152
Top detailed routing                   3 h 13 min, 38.3 GB     1 h 34 min, 12.7 GB
Top setup and hold (sign-off)          --                      -59.9 ps, -11.2 ps
Top slew (sign-off)                    --                      503.9 ps on 145 pins
Top static IR drop                     --                      3.11%
Top DRC (sign-off)                     --                      passes
IR shares added                        --                      3.47%
Top scan shift, four-state             --                      pass, pass
Idle power, final netlists             5.29% (estimate)        4.01%
Mutants, top (all, control)            26, 15                  26, 17
Mutants, engine (all, control)         27, 18                  28, 18
=====================================  ======================  ======================

Not checked in this run: the repaired top, and the gated branches'
arrivals at global route.

The pictures ``sector_engine_routed.png`` and ``ilion_rm_routed.png`` are
the routing views of this run's final databases, from the flow's final
report.
