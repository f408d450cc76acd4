r24: ring bench start, touch pass of the closure stage
======================================================

Run r24 continues in the build folder of runs r22 and r23 (clone brought
to commit 3dfec77), with the closed top of r23 as its start.

Gate-level simulation: the cause
--------------------------------

In r23 every test of the final netlist failed with the third random
initialisation, with the same line:

.. code-block:: text

   BENCH FAIL [idle] cycle 26: ring output byte outside a frame

Core cycle 26 is 27.3 ns, the first falling edge of ``clk_ring``, after a
single rising edge. The ring's output registers take a synchronous reset
(the reset synchronizer clears at edge 1, its two hold stages and
``ring_reset`` follow, and the registers are cleared at edge 5 at power-up,
when ``rst_ring_n`` is low from time zero without a fall). The bench's
ring monitor judged ``ring_out_valid`` from time zero, so a start value of
1 in the output register, with ``emit_position`` not 0, read as a byte
outside a frame. Which netlist shows it depends only on how the random
start values fall on its registers; the fault was in the bench, not in
the netlist.

The monitor now judges the ring outputs from edge 5 after power-up, and
requires ``ring_out_valid`` low from edge 4 of every ring reset until its
release, as the interface description states (commit dca66cf). The RTL
bench passes its 15 items with the change, and the ECO top's gate-level
check passes all 22 runs on the r23 netlists (``signoff run
signoff/ilion_rm_eco.toml --only gatesim``, 418 s); its pending row was
removed.

The frozen check of the ECO top was tried again with signoff 1.6d
(``--only frozen,goals``). It still refuses the comparison ("frozen.start
is the final layout itself"), so both 'tool:' rows stand.

Slew after the route of every wire
----------------------------------

A probe session read the repaired top (extraction of the repair stage's
route) and the closed top of r23 (extraction of the closure route) with
the repair SDC, at SS:

.. code-block:: text

   pin                       repair stage   closure      net
   wire19924/A               318.1 ps       389.6 ps     net20652, 2 pins, driver wire20653 BUFx16f
   u_hit_ingest/_0831_/A     218.8 ps       321.4 ps     net11588, 2 pins, driver place11589 BUFx3
   lane_valid_q, CLK         172.0 ps       177.8 ps     net12409_near, 13 pins, driver wire12410
   pins over 320 / 288 / 272 ps    5 / 15 / 37     2 / 13 / 35
   register clock pins over 60 ps   2          1

The wires of both slow nets are the same in both databases, segment for
segment (M2, M3, M4 and M5 lengths read from odb). The route of every
wire changed their neighbours, and the extracted capacitance with them.
The closure's splits fixed the five pins that were over the limit before
its route, and the route then moved two others across it. The clock pin
was over its 60 ps limit already in the repair stage, and no step after
the clock ECO looked at it.

Touch pass
----------

The closure stage now runs a second time on its own routed result, with
``CLOSURE_STEP=touch`` and the sign-off extraction of that result (commits
63f6a30 and aec9054). The pass splits every pin within
``CLOSURE_SLEW_MARGIN`` percent of the 320 ps limit, gives a register
whose SS clock-pin slew is over 60 ps a buffer of its own beside the pin,
driven from the same net, repairs hold on the extraction with 5 ps of
margin, and routes again. The main pass is unchanged, so it repeats r23.
The trials that led there, all on the closed top of r23:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change
   * - 10% margin, incremental route
     - stopped at once: the new cells took the names ``closure_buffer_*``
       of the main pass, and ``dbInst_create`` returned NULL
     - names carry the pass (``closure_touch_buffer_*``)
   * - 10% margin, incremental route
     - 12 splits, lane_valid_q moved to the nearest leaf net (60 um away),
       2 hold buffers, 30 nets to route; detailed route 1,692 violations
       after the first pass and 1,020 after the second, with the same 367
       metal spacing on M1 (720 and 646 on M2); stopped
     - route every wire, as the main pass does
   * - 35% margin, route of every wire
     - the margin took the inputs of two leaf buffers and of an engine's
       clock feed (``engine_clock_2_3/A``, 269.6 ps); stopped
     - clock nets are split only over the limit; a register's clock pin
       gets its own buffer instead of a leaf 60 um away
   * - 35% margin
     - stopped at ``scan_out[13]``, a port among the violators
     - ports are left to their budgets; a pin whose access lies more than
       2 um from every wire end takes the straight line
   * - 35% margin
     - 2,510 splits; the incremental global route of 3,101 nets was still
       in maze routing after 37 minutes; stopped
     - margin 15%
   * - 15% margin
     - 34 splits, one clock-pin buffer, 5 hold buffers (40 cells, 73 nets),
       estimate +9.07 ps setup and +5.55 ps hold; route of every wire
     - kept

Every trial started from the same database, and the rows that stopped
early left nothing behind. The pass that was kept added 40 cells, routed
every wire again from the guides (73 nets changed) with 0 violations after
9 passes (28,929, 6,300, 5,027, 465, 40, 15, 9, 9, 0) in 93 minutes on
12 threads, at a peak of 17.4 GB. The register ``lane_valid_q`` kept a
setup slack of +142.8 ps with its own clock buffer.

The make rule runs the main pass and then the touch pass in the closure
variant. In this run the touch pass ran in a variant of its own on a copy
of the r23 closure result (the base top's whole run of the r23 layout was
reading the closure variant at the time), and its results, logs and
reports were then copied into the closure variant, with the stage's
stamp written for commit aec9054.

Whole sign-off runs
-------------------

The base top's whole run of the r23 layout was repeated first, alone on
three cores with the fixed bench (run r24a): SIGNOFF OPEN with 27 checks
passed, open only on the clock-pin slew and slew rows of r23. Setup
(+9.1 ps), hold (+5.5 ps), gate-level simulation (22 of 22), DRC
(11,222 s on three cores) and the other checks passed.

Both top revisions were then run whole on the touched top, side by side
with ``-j 7 --record`` each (run r24c). Both give SIGNOFF FAIL, the base
top with 27 checks passed and the ECO top with 26 (its frozen check and
goal stay open on their 'tool:' rows):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_hit_ingest/_0838_/A 0.3241 ns (at most 0.32)
   FAIL  slack        31 of 33 items passed
         fail hold/func/FF: -0.008962 ns (at least 0), u_hit_router/g_stream[0].count[2]$_SDFF_PP0_/QN
              to u_hit_router/_23034_/SI; 2 of 17132 endpoints miss, by 0.01198 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed, 4327 s

The table compares the figures with r23 (same build folder).

=============================  ==============  ==============
Figure                         r23             r24
=============================  ==============  ==============
Setup, func, SS                +9.1 ps         +12.4 ps
Hold, FF                       +5.5 ps         -9.0 ps
Hold, TT                       --              +0.6 ps
Slew, pins over at SS          2 (389.6 ps)    1 (324.1 ps)
Clock-pin slew, TT             171.55 ps       55.6 ps
Port skew                      passes          44.5 ps
Static IR drop                 --              1.43%
Gate-level simulation          11 fail         22 pass
=============================  ==============  ==============

In the hold path the capture register's clock, from ``clkbuf_leaf_5``
behind ``wire12412``, arrives 75 ps after the launch register's
(``clkbuf_leaf_6`` behind ``wire12410``) at FF. The touch pass repaired
hold to at least +5.55 ps on the main pass's extraction, so its route of
every wire moved this path by at least 14.5 ps. A probe session with the
sign-off extraction read the same -8.96 ps, and a Vt twin of the path's
buffer (``rebuffer19966`` to BUFx2 in RVT) took it to -6.39 ps only. The
slow pin ``_0838_`` sits on a net that the touch pass did not change,
like ``_0831_`` in r23.

Own checks on the touched top: scan shift and four-state simulation pass, SLVT 20.09% of the whole design (at most
32%), channels 11.070 um (at most 12), IR shares 0.34% + 1.43% = 1.77%
(at most 2.5%). Flat timing (``make flat-timing``, from both levels'
netlists and each copy's extraction) reads the same hold miss at FF and
passes setup:

.. code-block:: text

   mode  corner  setup WNS   setup TNS   hold WNS   hold TNS
   func  FF          210.2         0.0       -9.0      -12.0
   func  SS            5.2         0.0        8.5        0.0
   shift FF          697.2         0.0       -9.0      -12.0
   shift SS          353.2         0.0        8.5        0.0

At func SS the flat setup figure is 7.2 ps below the sign-off's +12.4 ps
through the engine views, more than the 5 ps expected; its path was not
traced.

What failed or went unchecked
-----------------------------

Both misses come from routing every wire after an edit. The incremental
route would keep the unchanged wires, but on this top it reads M1 metal
spacing that does not fall (367 in both passes of the second trial, as in
r23), while on the engine the same route fell from 1,256 to 0. The cause
has not been found. The idle power check, the ECO revision's own checks
and ``make views`` were not run on the touched top.
