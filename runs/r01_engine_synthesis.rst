r01 to r03: first synthesis of the sector engine
=================================================

The first synthesis of the full engine, with the flow settings of the
engine's configuration (ABC mapped for delay, LVT first, no adder map,
hierarchical), gave 113,066 cells at ANGLE_BINS = 8 against an estimate of
25,000 and a ceiling of 50,000 planned cells. The report's largest modules
were these:

.. code-block:: text

   22122  fit_slot$sector_engine.u_fit.u_slot0
   21733  fit_slot$sector_engine.u_fit.u_slot1
   17826  segment_unit$sector_engine.u_fit.u_segment
   10916  hit_writer$sector_engine.u_writer
    8882  road_unit$sector_engine.u_road
    1623  fit_max_tree ... u_row_max.g_row[0..7].u_tree (each)

The histograms (two slots of ANGLE_BINS x 32 bins of 6 bits with their
increment and decrement logic) and the row-maximum trees scale with
ANGLE_BINS. ANGLE_BINS was therefore set to 6, the lowest value that the
specification allows and the one nearest the estimate (r02).

.. list-table::
   :header-rows: 1

   * - Run
     - ANGLE_BINS
     - ABC goal
     - Cells
     - Logic cells (sign-off size check)
     - Area (um2)
   * - r01
     - 8
     - delay
     - 113,066
     - not run
     - 15,090
   * - r02
     - 6
     - delay
     - 100,445
     - 92,766
     - 13,683
   * - r03
     - 6
     - area
     - 109,960
     - not run
     - 14,257

Mapping for area (r03) gave more cells, not fewer, so the mapping stays on
delay. At ANGLE_BINS = 6 the engine is still 3.7 times the estimate and
24% over the ceiling of 75,000 logic cells that the size check allows
(1.5 times 50,000). The segment unit (20,028 cells at ANGLE_BINS = 6), the
hit writer and the road unit are larger than their function needs, and an
area pass on them follows. The size check stays open with its figure until
then.
