r11: first pass of the top level, to global routing
===================================================

The top was synthesized with the engines as black boxes, placed with scan
(four chains of 1,927 to 1,928 flops on ``clk_core`` and one of 111 flops on
``clk_ring``) against the routed engine's abstract, and given its clock tree
against the engine's views of run r09. Setup repair after the tree was left
off and only hold was repaired (run r10 gives the reason). Global routing
ended with an overflow of one track and stopped the flow.

Clock tree
----------

Hold was repaired to the 15 ps margin with 14,047 buffers. The first
attempt had stopped at the resizer's buffer limit (RSZ-0060) after 11,579
buffers with -76 ps left on scan paths, and the limit was raised to 40% of
the instances. Setup after the tree, at SS with placement parasitics:

.. code-block:: text

   worst slack max -191.19
   worst slack min 15.00
   tns max -63364.19

   Endpoint: u_hit_router/g_stream[4].g_entry[3].u_entry_gate/u_icg
             (rising clock gating-check end-point clocked by clk_core)
     840.7   clock network delay at the launching register (quiet_count)
    1795.8   data arrival time at the clock gate's ENA
     650.2   clock network delay at the clock gate's CLK
    -191.2   slack (VIOLATED)

The tree builder treats the 163 clock gates of the top as macro sinks and
builds them their own tree, while it delays the register tree towards the
engines' inner latency (253 ps). The gates therefore get the clock 190 ps
before the registers that compute their enables, and the enable paths,
which run through the router's grant logic, lose that time. The next pass
must hang the clock gates on the register tree (as the engine does with its
SRAM clock pins) or build the trunk by script.

Global routing
--------------

Global routing ran its 30 extra iterations twice without removing the
overflow, disabling the non-default rules of the sorter's clock nets on the
way, and stopped after 36 minutes:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1312144    313363   23.88%      1 /  0 /  1
   M4      1258602    385472   30.63%      0 /  0 /  0
   Total   6870210   1323549   19.27%      1 /  0 /  1
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 19%
   [ERROR GRT-0116] Global routing finished with congestion.

 The congestion report of round 25 lists 44 tiles with an overflow of
one track each, all horizontal, in the band at x 349 to 360 um and y 192 to
227 um, where the track sorter's lanes meet the dispatcher and the engines'
candidate pins. The placement density map (ilion_rm_clock_tree.png) shows
the band's east end with the sorter packed against an empty stretch. The
whole die uses 19% of its routing resources. A second global route at the
19% layer adjustment that the router asked for was still iterating when the
session's runs ended. Its congestion report at the 25th iteration of its
first round listed 214 tiles, more than the first run's 44. The layer
adjustment is not the cause. The local demand of the band's east end is,
and the fix belongs in the placement of the sorter and the dispatcher.

Checks
------

The early sign-off checks on the clock tree database pass (placement,
constrained, exceptions, sdc; ``signoff run --early``). The project's own
checks on this database give:

.. code-block:: text

   PASS  channel 1 between u_sector0 and u_sector1: 11.070 um, at most 12
   PASS  engine starting utilization 52.0% (11180 um2 synthesized), target 52 +-2
   PASS  whole design SLVT 136875 of 691576 cells, 19.79%, at most 32%
   FOUR-STATE PASS ilion_rm

Not run: detailed routing, GDS, the whole sign-off run of the top, flat
timing, the scan shift simulation of the top's final netlist, the IR-share
sum and idle power on final netlists. The idle power estimate from the
synthesized netlists is 5.31% of full load (10.77 of 202.87 mW, no clock
tree and no parasitics), an estimate only.
