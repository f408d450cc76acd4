r08: placement of the engine after the RTL timing fixes
========================================================

The RTL of r07 was taken through synthesis, floorplan, global placement,
repair and detailed placement in a clean checkout, as the CI flow runs it,
and timed at the SS corner with the functional constraints (5% derates,
30 ps setup uncertainty, placement parasitics, ideal clock). Setup is met:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 2.05
   worst slack min -1.01
   slack    depth  startpoint                   endpoint
   2.0      19     u_fit/u_award/loser          u_fit/u_slot1/row_bin[4][4]
   3.2      19     u_fit/u_award/loser          u_fit/u_slot0/row_bin[4][4]
   10.3     20     u_fit/u_award/loser          u_fit/u_slot1/row_bin[4][0]

The worst paths are still the award loop's second cycle, from the loser flag
to the loser's row maxima, now 19 to 20 cells deep instead of 23 to 37. Hold
is not repaired yet (-1.0 ps with an ideal clock).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (after area pass)
     - r08
   * - Synthesized cells
     - 71,022
     - 75,763
   * - Placed cells (no taps)
     - 79,531
     - 73,115
   * - WNS at SS (ps)
     - -125.0
     - +2.0
   * - TNS at SS (ns)
     - -5.4
     - 0
   * - Starting utilization
     - 52.0%
     - 52.0%
   * - Bank strip density
     - 40.5%, 38.6%
     - 35.8%, 33.7%
   * - SLVT share of placed cells
     - 26.1% (synthesis)
     - 21.1%

The core was re-derived for the larger synthesis, 115.938 x 185.490 um
(2,147 sites by 687 rows). The floorplan check found 7,226 supply pins of
placement repair buffers on no net in the first clean run. The flow now
applies the grid's global connections again before detailed placement, and
the check passes with no open supply pin, all six banks legal, the strips
under their 60% limit and all 380 pins on the south edge.
