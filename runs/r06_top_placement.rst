r06: first placement of the top level
======================================

The top was floorplanned from an abstract of the engine's floorplan
(115.884 x 184.140 um) and taken through global placement at 1,040 ps. The
die is 519.264 x 410.670 um: a 10 um strip, four engine columns on a
0.432 um grid with 11.124 um channels, and a strip on the other side, across;
two engine rows and a 40.230 um band, up. The top row is unrotated and the
bottom row mirrored about the x axis, so all engine pins face the band.

.. list-table::
   :header-rows: 1

   * - Area
     - Logic cells
     - Utilization
   * - Band
     - 36,550
     - 28.7%
   * - West strip
     - 1,298
     - 8.5%
   * - East strip
     - 719
     - 5.3%
   * - Channels
     - 1,247
     - 5.2%

The top's own paths missed by 98 ps before any repair. The worst run from
the sector gate's quiet counter of sectors 3 and 7 out to the router's grant
and back to the gate's hold counter, with about 500 ps of buffered wire,
because the band's logic was packed into its west and middle parts:

.. code-block:: text

   slack    depth  startpoint                                   endpoint
   -98.4    24     u_clock_control/g_sector[3].quiet_count[1]   u_clock_control/g_sector[3].hold_count[3]

An exclusive fence over the band stalled global placement (overflow held
near 0.14 after 2,400 iterations), because the placer also keeps port and
repair buffers out of a fence, so the fence was dropped. The placer's
routability estimate showed about 36% of tiles overflowed. Global routing
was not run, the engine has no Liberty view yet, and the top's power grid
(M7 to M9 straps) was built only far enough for the floorplan step.
