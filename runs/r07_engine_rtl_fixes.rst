r07: engine area pass and RTL timing fixes
===========================================

After r02 and r05 the engine was 24% over the size check's ceiling and
missed timing at placement in two places. Both were fixed in RTL, and every
step was checked against both testbenches, which passed unchanged.

The area pass rewrote the units whose structure was wider than their
function. The segment unit chooses the nearer of the two residuals by the
sign of bin+ + bin- - 2b* instead of comparing absolute values, and scales
each station sum with four shifted terms picked by the registered hit count.
The road unit computes every fourth layer and four shared offsets. The hit
writer places the two hits of a cycle in entries of opposite parity. Each
histogram row reads out its two touched bins and writes back the new counts,
instead of an adder in every bin.

.. list-table::
   :header-rows: 1

   * - Module
     - r02 cells
     - After area pass
     - After timing fixes
   * - segment_unit
     - 20,028
     - 9,319
     - 9,415
   * - fit_slot (each)
     - 16,733
     - 11,575
     - 11,778
   * - row maxima
     - 9,738
     - 5,047
     - 10,115
   * - hit_writer
     - 10,916
     - 9,754
     - 9,754
   * - road_unit
     - 8,882
     - 6,160
     - 6,160
   * - Engine, all cells
     - 100,445
     - 71,022
     - 75,763
   * - Engine, logic cells (size check)
     - 92,766
     - 65,578
     - 69,578

The read path (r05, -242 ps) was fixed by registering the scheduler's bank
choice and conflict decision ahead of the port multiplexer. The crossbar now
takes the SRAM outputs directly, which gives back the cycle, so the latency
budget stays at 77 cycles. The award path (r05, -125 ps after the area pass)
was fixed by leaving only the peak-row select, the residual compare and the
winner flops in the loop's first cycle. The loser's new row maxima are found
in the second cycle by matching each bin against the old maximum and the two
values below it, which costs 5,068 cells over the bit-serial search. Bins
that no tangent offset can reach (24 of 192 at ANGLE_BINS = 6) are constant
zero.

.. list-table::
   :header-rows: 1

   * - Endpoint group (synthesized netlist, SS, no wires)
     - Before (ps)
     - After (ps)
   * - bank pending address
     - -73
     - +321
   * - writer queue count
     - -102
     - +470
   * - slot row_bin (award reload)
     - -220.5
     - +236.9
   * - slot row_value
     - -70.1
     - +220.7
   * - slot bin counts
     - -80.3
     - +268.4
   * - segment residual
     - +164.4
     - +149.6

These slacks carry no wire delay; placement took about 100 ps from them in
r05. The placement of this RTL is run record *r08: placement of the engine
after the RTL timing fixes*.
