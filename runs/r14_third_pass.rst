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

The top took 13 minutes from synthesis to placement. Its placement misses
setup by 31.2 ps on paths from the sector clock gates' state
(``open_before``) into the router's lane words. The tree took 14 minutes,
against 40 in r13, now that the flow SDC leaves the scan inputs' setup to
``shift``:

.. code-block:: text

   Engine clocks: top registers at 665.4 ps, target at the pins 412.0 ps
   Engine clocks: u_sector1 pin at 367.9 ps, -44.1 ps from the target
   Engine clocks: u_sector3 pin at 456.8 ps, +44.8 ps from the target
   [INFO RSZ-0032] Inserted 7514 hold buffers.
   worst slack max -2.79
   worst slack min 15.00

The first global route crashed in its timing repair, while the repair
removed buffers on the path to ``scan_out[3]``:

.. code-block:: text

   0* |  0 |  0 | 0 | ... |  -62.069 | ... | scan_out[3]
   20* |  7 | 10 | 3 | ... | -115.024 | ... | scan_out[3]
   30* |  8 | 18 | 4 | ... |  -75.219 | ... | scan_out[3]
   Signal 11 received

With ``SKIP_BUFFER_REMOVAL = 1`` the repair ran through. The global route
has no overflow (856,650 um), setup is met by 0.88 ps, and hold repair
added 608 buffers. Twelve nets still exceed the slew limit there.

Grouping the chains did not empty the hot spot of r13. The database after
global routing has 8,124 hold buffers, 1,176 of them in x 310 to 350 um
and y 195 to 225 um, among 4,016 cells in that window. Their loads are now
mostly functional:

.. code-block:: text

   loads of the window's hold buffers   620 further hold buffers, 252 D pins,
                                        247 inverters ahead of D pins, 101 SI pins
   their sources                        640 sorter flops, 330 sorter inverters,
                                        179 outputs of u_sector2

The sorter's registers sit behind clock gates of their own, one for
collection and one for sorting in each sector and one for output. The
buffers sit on paths between sorter registers and from ``u_sector2``'s
outputs. Whether those paths cross between the gated branches was not
counted. The scan grouping
removed most of the chains' share. A timing run of the database after
global routing at FF, on the 353 register pins that those buffers drive,
shows why. Their clocks arrive far later than those of the registers that
launch into them:

.. code-block:: text

   endpoint                 pins   clock skew, median   worst
   sort_word, D pins         211   -126.7 ps            -150.4 ps
   collect_track, SI pins     73   -113.3 ps            -124.9 ps
   collect_track, D pins      38   -264.9 ps            -267.0 ps
   (collect_track takes the engines' track words)

The hot spot therefore comes from the tree. The sorter's gated branches
are clocked 110 to 150 ps after their neighbours at FF, and 265 ps after
the engines' output registers (on the D pins fed from the engines). Balancing them is the next step.

Detailed routing of the top
---------------------------

Detailed routing ran on 8 threads for 3 h 13 min. It stayed under 15 GB
for 21 passes, and its stubborn-tiles pass then grew to 38.3 GB, where
r13 on 12 threads had been stopped by the kernel at 49 GB. This time it
ended with no violation:

.. code-block:: text

   passes 0 to 8     34243  10265  8489  1406  524  308  222  184  169
   passes 9 to 21    147  129  118  108  106  105  84  78  109  71  57  56  56
   passes 22 to 31   4  4  4  5  3  3  3  3  3  0
   [INFO DRT-0267] cpu time = 19:56:39, elapsed time = 03:13:31, memory = 33649.64 (MB), peak = 38253.98 (MB)

At pass 15 every violation left was on M3 and touched VDD or VSS (73
shorts and 11 spacing violations), 44 of them in the sorter's window and
17 in the west strip:

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:u_track_sorter/_01612_
       bbox = (338.9760, 200.5930) - (338.9940, 200.6270) on Layer M3

They lie in the grid's via stacks. The top joins its M2 rails straight to
the M7 straps, so every crossing of a rail and a strap holds a stack with
pads about 0.51 um wide on M3 and M4 (at x 338.7 to 339.2 um here, on
every rail). Each stack covers about 14 of the 0.036 um M3 tracks, so a
strap pair takes about 28 of the 300 tracks in its 10.8 um pitch over the
band's whole height, and where the sorter's pins are dense the router does
not get round them. An M5 layer of narrow straps between the rails and
M7, as in the platform's own grid, would keep the stacks to that width.

The GDS merge then stopped, because the top's configuration named no
GDS for the engine (``LEF Cell 'sector_engine' has no matching GDS/OAS
cell``). With ``ADDITIONAL_GDS`` set to the engine's GDS view it merged.
The flow's final report of the routed top:

.. code-block:: text

   worst slack max -49.96   (u_sector3 to u_track_sorter/g_sector[3].collect_track[0][13])
   tns max -512.98
   setup violation count 48
   hold violation count 6   (worst -5.68)
   max slew violation count 155

The top's whole sign-off run, flat timing, scan shift, four-state
simulation and IR share were not run in this pass.

Results
-------

The table compares this run with r13.

=====================================  ======================  ======================
Figure                                 r13                     r14
=====================================  ======================  ======================
Engine setup, func SS (sign-off)       -27.8 ps, 24 endpoints  +15.4 ps
Engine hold, func FF (sign-off)        -10.1 ps, 3 endpoints   -2.0 ps, 2 endpoints
Engine slew, FF                        met                     320.4 ps on 2 pins
Engine clock slew, TT                  52.2 ps                 79.8 ps on 3 pins
Engine rtl check                       337 registers differ    passes
Engine static IR drop                  0.335%                  0.469%
Top rtl check (floorplan database)     6,685 registers         passes
Top tree, run time                     40 min                  14 min
Top hold buffers after the tree        10,637                  7,514
Top global routing                     no overflow, 851,846 um no overflow, 856,650 um
Top detailed routing                   73, out of memory       0 after 31 passes
Top final report, setup and hold       --                      -50.0 ps, -5.7 ps
=====================================  ======================  ======================

Not checked in this run: the top's sign-off, flat timing, scan shift,
four-state simulation and IR share.
