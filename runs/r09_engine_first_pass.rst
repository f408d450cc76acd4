r09: first full pass of the sector engine
=========================================

The engine was taken from synthesis to GDS with scan, clock tree, routing
and its views for the top, then through the whole sign-off run (signoff
1.6d, ``signoff run signoff/sector_engine.toml --record``). The flow is that
of commit cd03830 with two later changes in place, described below.

Scan and clock tree
-------------------

The 7,786 flops of the synthesized netlist were swapped for SDFH scan
flops before the floorplan and stitched after global placement into four
chains of 1,942 to 1,943 flops. The floorplan check and the scan shift
simulation both follow the chains on the final netlist:

.. code-block:: text

   PASS  scan chain 0: 1942 flops from scan_in[0] to scan_out[0]
   PASS  7770 of 7770 scan flops on 4 chains
   scan-shift: chains 0-3 hold 7770 of 7770 scan flops
   SCAN-SHIFT PASS sector_engine

The first clock tree run repaired against the flow SDC's functional budget
of 624 ps on ``scan_en``, whose tree reaches all 7,770 SE pins, and ended
with 6,971 failing endpoints (WNS -119.8 ps, TNS -292.6 ns before repair,
-37.9 ps after). ``scan_en`` and ``scan_mode`` are static in both sign-off
modes, so the flow SDC now gives them no functional budget. The rerun met
setup after the tree (WNS +0.28 ps) with 3,904 hold buffers, most of them on
the chains' SI pins.

The six SRAM clock pins were taken off the tree and hung on the nearest
ungated leaf afterwards (3.5 to 36.2 um from its buffer). Sign-off measures
a mean register latency of 278 ps at SS, 46 ps of skew and 25 ps of port
skew.

Routing
-------

Global routing left no overflow (M3 the fullest at 58.9%) and setup at
-0.12 ps. Detailed routing took 36 minutes on 8 threads and ended with no
violation after five optimization passes (3,467, 94, 3, 3, 0).

The first sign-off run failed parasitics, power and IR, because the scan
port buffers were named after their ports (``scan_out_buffer_scan_out[0]``)
and the parasitics reader took the escaped brackets for a bus index. The
stitch script now names them by chain number. For this pass the eight
buffers and four nets of the routed database were renamed by a one-off
script before the final stage was run again, so the database matches what
the corrected script gives.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         slew/func/SS: 45 pins over; worst u_fit/_4524_/A1 0.3597 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         setup/func/SS: -0.032522 ns, u_fit/u_award/decrement1 to
         u_fit/u_slot1/row_value[0][4]; 23 of 15794 endpoints miss
         hold/func/FF: -0.000637 ns, hit_data[13] to u_writer/lane_entry[6]
   FAIL  rtl          5 of 6 items passed
         registers: 337 of 7703 registers' next states differ from the RTL
   SIGNOFF FAIL sector_engine (not signed off): 25 passed; failed: rtl, slack, electrical

The table gives the main figures of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill)
     - 79,424
   * - Utilization (cells, taps and banks over the core)
     - 57.2%
   * - Setup slack, func SS
     - -32.5 ps (23 endpoints)
   * - Hold slack, func FF
     - -0.6 ps (2 endpoints)
   * - Setup slack, shift SS
     - +5,405 ps
   * - Wire length
     - 486,806 um, 870,210 vias
   * - Router and DRC violations
     - 0 and 0 (16,033 stock markers)
   * - Power, workload, TT
     - 55.4 mW, of which 31.4 mW in the banks
   * - Static IR drop
     - 0.35% (limit 0.75%)
   * - Clock latency, skew, slew
     - 278 ps, 46 ps, 57.8 ps

The setup misses are the award loop's decrement cycle, which met timing at
global routing (-0.12 ps) and lost 32 ps to the extracted parasitics. The
slew misses are 45 pins in the fit array, and the two hold misses are below
1 ps at the hit lane inputs. All three want a repair stage on the routed
database, which this pass has not got yet. The rtl check pairs 7,703
registers by name, and 280 of them have no partner (registers that
synthesis merged, among them ``u_control.trk_data``, and the fit slots'
``filter_base`` and ``touch_plus`` tables), while 57 paired ones differ
and 36 are undecided. The equivalence check between the synthesized and
the final netlist passes, and the cause in the RTL has not been analysed
yet.

Not checked in this run: the chip-level sums (SLVT share, IR shares, idle
power) and flat timing, which need the top.
