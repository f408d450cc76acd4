r10: top placement and trial clock trees
========================================

The top was placed with scan and given trial clock trees, first against
provisional engine views written from the engine's clock tree database
(placement parasitics), then against the routed engine's views. These runs
decided one RTL change and three constraint changes.

Grant into the sector clock hold
--------------------------------

The placed top, timed at SS with ideal clocks, missed setup in the root
clock control:

.. code-block:: text

   slack    depth  startpoint                                      endpoint
   -89.1    22     u_clock_control/g_sector[7].quiet_count[1]      u_clock_control/g_sector[7].hold_count[1]/D
   -86.1    22     u_clock_control/g_sector[7].quiet_count[1]      u_clock_control/g_sector[7].hold_count[0]/D

The path runs from the quiet counter through ``sector_awake`` into the hit
router's grant and back into the hold counter, through two units in one
cycle. The grant is now registered before it restarts the hold, and the
registered grant keeps the gate awake in the cycle between, so the gate
never closes and the hold runs one cycle later (specification, section
4.2). Both testbenches pass. With the change the placed top meets setup
with ideal clocks, worst +1.8 ps on ``quiet_count`` to a router lane
register.

Constraints
-----------

- The first trial tree showed -2.6 ns at the SE pins. The placement had been
  made with the functional SDC, whose case analysis holds ``scan_en`` at 0,
  so repair had left its 7,814 loads on one net. The top now places with a
  flow SDC of its own that leaves ``scan_en`` and ``scan_mode`` free.
- With ``scan_en`` given a delay against ``clk_core``, its tree into the
  ``clk_ring`` flops was timed as a crossing with a one-period bound. Both
  static test inputs get no delay in the flow SDC.
- The second trial ended at -167 ps on the SI pin of the ring chain's first
  flop: ``scan_in[4]`` was constrained against ``clk_core`` although chain 4
  shifts on ``clk_ring``. Chain 4's ports are now constrained on
  ``clk_ring`` in all three top SDC files.

Clock tree
----------

The tree builder treats the clock gates (163 at the top) as macro sinks and
balances the engines' clock pins against their inner latency from the
Liberty views. With the routed engine's views (253 ps mean register latency
at SS) it put the engine pins at 439 to 486 ps and the top's registers at a
mean of 796 ps, which is later than the engines' registers (692 to 739 ps),
so the hook that moves a sector gate earlier had nothing to do. The top's
insertion delay is therefore large, and a tree of the top's own design with
a shorter trunk is open.

The first repair after this tree worked on all 1,278 failing endpoints for
over 40 minutes without moving the worst slack from -87 ps (endpoints in
the hit router's stream entries). Repair now works on the worst tenth of
the failing endpoints.

Not checked in these runs: hold after the trial trees, and anything after
the tree.
