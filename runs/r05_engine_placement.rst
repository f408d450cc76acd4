r05: first placements of the sector engine
===========================================

The engine was taken through floorplan, global placement, repair and
detailed placement twice at 1,040 ps, and timed at the SS corner with the
functional constraints (5% derates, 30 ps setup uncertainty, placement
parasitics, ideal clock).

The first placement, of the RTL before the area pass, missed by 330 ps. Its
worst paths started at the award bins loaded into the touch registers and ran
through the residual compare and the loser select into the row maxima of
both slots, 34 to 37 cells deep. A second group ran from the pair's slot
flags through the read scheduler's bank choice and the port multiplexer into
the bank and writer registers, 30 to 33 cells deep.

.. code-block:: text

   slack    depth  startpoint                          endpoint
   -330.3   37     u_fit/u_slot0/touch_minus[3]        u_fit/u_slot0/row_bin[5][1]
   -242.0   --     u_control/pair_slots[1]             g_bank.u_bank/pending_address

The second placement, of the RTL after the area pass (71,022 cells), had a
core of 113.724 x 181.980 um at 52.0% utilization of the synthesized area,
57.0% once placed with taps and repair buffers. The bank strips came out at
40.5% and 38.6% density, and all 380 pins lie on the south edge. SLVT cells
were 26.1% of the synthesized cells. The read path now passed, and the worst
paths ran from the award's decrement flag to the row maxima:

.. code-block:: text

   tns max -5422.40
   wns max -124.98
   slack    depth  startpoint                          endpoint
   -125.0   27     u_fit/u_award/decrement1            u_fit/u_slot1/row_bin[5][0]
   -93.5    23     u_fit/u_award/decrement1            u_fit/u_slot0/row_bin[2][0]

Both groups were fixed in RTL. The read decision is now registered ahead of
the bank ports, and the crossbar takes the SRAM output directly, so the
latency is unchanged. The award loop now holds only the residual compare in
its first cycle and finds the loser's row maxima by matching each bin against
the old maximum and the two values below it. In the synthesized netlist every
fit path and every bank path has at least +150 ps at SS. A placement of the
fixed RTL is run record *r08: placement of the engine after the RTL timing
fixes*, which meets setup.

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells placed
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - Before the area pass
     - about 125,000
     - -330.3
     - -558.5
     - 2,763
   * - After the area pass
     - 79,531
     - -125.0
     - -5.4
     - 109

Hold was not repaired in either run (worst -1.0 ps before repair). The
detailed placer treated the strips' 60% density limit as a full blockage
(DPL-0036 on 3,450 cells); the flow now makes those blockages soft just
before detailed placement, after global placement has respected them.
