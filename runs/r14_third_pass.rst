r14: third pass, engine margins, one reset flop, chains by clock gate
=====================================================================

Both levels were built again with the flow of commit b6a359c. The engine
went from synthesis to its views in 80 minutes on 8 threads. The top was
placed while the engine was routed, and then given its clock tree, its
global route and its detailed route against the engine's new views.

Sector engine
-------------

Run r13 met setup and hold at global route and lost 27.8 ps of setup and
about 27 ps of hold at the bank inputs to the extracted parasitics. The
engine's flow now repairs setup to a margin of 30 ps
(``SETUP_SLACK_MARGIN``), and its flow SDC alone adds 22 ps of hold
uncertainty at the bank clock pins.

.. code-block:: text

   after the tree    worst slack max 30.01   worst slack min 15.00
                     [INFO RSZ-0032] Inserted 3630 hold buffers.
   global route      worst slack max 27.04   hold violation count 0
   final report      worst slack max 15.42   hold violation count 0

Detailed routing took 42 minutes (26,114 violations down to none in six
passes, 24.8 GB). The whole sign-off run gives SIGNOFF FAIL with 24 checks
passed:

.. code-block:: text

   FAIL  electrical   fail slew/func/FF: 2 pins over; worst u_fit/_4449_/A 0.3204 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.002006 ns, hit_data[48] to u_writer/lane_entry[40]$_DFF_P_/D;
                      2 of 15796 endpoints miss
   FAIL  clocks       fail slew/func/TT: 79.842 ps (at most 60), g_bank[4].u_bank/port_data[6]$_SDFF_PP0_/CLK;
                      3 of 7770 pins over
   FAIL  rtl          fail pending/registers: nothing fails under the pending row
                      sector_engine:rtl:registers: remove the row
   figures: setup_slack_ns=0.015424 hold_slack_ns=-0.002006 power_mw=55.435

Setup now passes at +15.4 ps, and the rtl check passes (its pending row
and that of setup are removed, which is what the two "remove the row"
failures ask for). The bank hold misses are gone. What is left:

- Hold misses by 2.0 ps on two hit-lane inputs, whose minimum input delay
  is zero.
- Two pins of the fit array see 320.4 ps of slew at FF, against 320.
- Three register clock pins see 79.8 ps of slew at TT. The tree's post-build
  hook had put the clock pins of banks 3 and 4 on one leaf, 54.6 um from
  bank 3:

  .. code-block:: text

     Clock tree: g_bank\[3\].u_bank/u_ram/clk on clknet_leaf_285_clk_core_regs, 54.6 um from its buffer
     Clock tree: g_bank\[4\].u_bank/u_ram/clk on clknet_leaf_285_clk_core_regs, 7.1 um from its buffer

  The same leaf's buffer is also the IR-drop hot spot (0.469% on VDD). The
  hook now gives each bank a leaf of its own, from the next build.

The repair stage (``make repair-engine``) on this database added four
buffers (two for slew, two for hold), and its reroute converged this time
(124, 56, 56, 0 violations, 26 minutes on 4 threads). Its sign-off run,
however, read setup at -23.6 ps on five award-loop endpoints and slew of
330 ps on 20 pins. Both sit on the net that ``decrement1`` drives through a
BUFx16f to 102 loads, which the repair split for slew. The repair variant
is therefore not used.

Top level
---------

The top's reset change (one core reset flop for the engines) lets its rtl
check pass, 7 of 7 items, on a floorplan database. The chains are stitched
by clock gate (``SCAN_GROUP_BY_GATE``):

.. code-block:: text

   Scan groups on clk_core    156 gates
   Scan chain  0 on clk_core   1927 flops
   Scan chain  4 on clk_ring    111 flops

On the placement of r13 that cut the chain links between two gated
branches from 3,714 to 155, for 43.3 mm of chain wire in place of 15.0 mm.
