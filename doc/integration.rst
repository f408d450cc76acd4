===========================
Ilion-RM Integration Notes
===========================

1 Block
=======

``ilion_rm`` is a hard block on the ASAP7 PDK. Its outline follows from the
engine outline, which is set from synthesis in the engine's flow
configuration, and is not fixed yet. It contains eight hardened ``sector_engine`` partitions with
six ``fakeram7_256x32`` SRAMs each. Hits enter on the west edge, candidates
on the north edge, tracks leave on the east edge, and clocks, resets, the
register ring and scan use the south edge. The block routes signals on M1 to
M7 and its power straps on M7 to M9. Ports and formats are given in
*Ilion-RM Interface*.

2 Clocks
========

Both clocks come from outside the block and have the sources and periods
below. ``clk_core`` and ``clk_ring`` are asynchronous to each other, and all
crossings inside the block are synchronized.

===============  ==========================================  ==========  ==========
Clock            Source                                      ``func``    ``shift``
===============  ==========================================  ==========  ==========
``clk_core``     PLL, 24 x the 40.079 MHz bunch clock        1,040 ps    10 ns
``clk_ring``     Ring clock of the register ring             20 ns       10 ns
===============  ==========================================  ==========  ==========

``clk_core`` must be phase-locked to the bunch clock, because one crossing
is exactly 24 cycles. The sector clock gates sit inside the block, so the
chip supplies one ungated ``clk_core``.

3 Resets
========

Both resets are asynchronous and active low, and each domain can be reset
alone. Each must be held low for at least 100 ns with both clocks running.
At power-on the following order is recommended:

1. Start both clocks and hold ``rst_core_n`` and ``rst_ring_n`` low for at
   least 100 ns.
2. Release both, in either order. ``STATUS.RELOAD`` is set after every core
   reset whatever the order.
3. Wait for the engines' reset sweep before the first fill. Hits are kept
   from 263 ``clk_core`` cycles after ``rst_core_n`` rises, and hits sent
   earlier are dropped and counted in ``CNT_SWEEP_DROP``.
4. Send ``hit_bcr`` to align the crossing count (section 7).
5. Clear ``STATUS.RELOAD`` over the ring, then write the configuration, so
   that a core reset during the writes sets the bit again.

A core reset at any later time sets ``STATUS.RELOAD`` again. The ring master
should poll it and, when it is set, clear it first and then reload the
configuration. A ring reset clears ``STATUS``, so a ``RELOAD`` set by a core
reset that ended shortly before is lost. After a ring reset the master
should read the configuration back and reload it if it differs.

4 Port Timing
=============

The block's port budgets in the ``func`` mode are listed below. Delays are
external delays from the clock at the port registers, and every port is
registered next to its pin.

==========================================  =====  =================================
Ports                                       Edge   Budget
==========================================  =====  =================================
``hit_valid``, ``hit_data``, ``hit_bcr``    west   input delay 420 ps
``cand_valid``, ``cand_data``               north  input delay 520 ps
``trk_valid``, ``trk_data``                 east   output delay 470 ps
``ring_in_*``                               south  input delay 8 ns (40% of 20 ns)
``ring_out_*``                              south  output delay 8 ns (40% of 20 ns)
``scan_*`` (``shift``)                      south  4 ns (40% of 10 ns)
``rst_core_n``, ``rst_ring_n``              south  asynchronous
==========================================  =====  =================================

In the ``shift`` mode every port is budgeted at 40% of the 10 ns period.
Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a
5 fF load. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

Inside the block, each engine's partition budget gives the top 60% of the
``clk_core`` period on both its inputs and its outputs, because the top's
side holds the longer wire. The engine's own constraints therefore carry an
input and output delay of 624 ps.

5 Scan
======

The block has 37 chains on ``scan_in[36:0]`` and ``scan_out[36:0]``, with
``scan_en`` and ``scan_mode``. Chains 0 to 3 are the top's ``clk_core``
chains, chain 4 is the top's ``clk_ring`` chain, and chain 5 + 4 *s* + *i* is
chain *i* of engine *s*. Chain lengths and the order of flops on each chain
come from scan insertion at layout (see runs). In the base revision the
engine's chains hold 1,946 or 1,947 flops (run r16), the top's ``clk_core``
chains 1,954 each and its ``clk_ring`` chain 111 (run r27). The ECO revision adds
no flop, so its chains are those of the base revision. Every stage has an inverting scan flop (SDFH, output
QN), so a chain of odd length inverts. ``scan_mode`` must be high during
shift and capture. It opens every clock gate, the sector gates included.
Both clocks shift at 10 ns. The asynchronous-reset flops of the reset
synchronizers are not on the chains.

6 Register Ring Master
======================

The block is one node of a byte-wide ring. The ring master must meet these
obligations:

* keep exactly one request outstanding, and wait for its response,
* set the hop count of a request to the number of nodes to skip,
* retry after a timeout, because a dropped or truncated frame gets no
  response, and read back after a ring reset,
* clear ``STATUS.COLLISION`` after reading it, and treat a set bit as a sign
  of a frame lost on the ring.

A response begins at most 8 ring cycles after the last byte of its request,
plus the rest of any frame that the node was forwarding. A timeout of 64
ring cycles covers this with margin.

7 Bunch-Counter Reset
=====================

``hit_bcr`` aligns the block's crossing count with the front end. It is a
one-cycle pulse, registered with the hit streams, and in the cycle after the
registered pulse the count is at crossing 0, phase 0. The pulse must
therefore be at the pins two cycles before the first cycle of crossing 0, and
must be repeated every orbit to keep the count aligned. The count may run
ahead of the front end's crossing numbers by a few crossings but must never
lag them, because a hit or candidate whose tag lies ahead of the count is
extended into the past and never matches. A count *d* crossings ahead
reduces the exact age range of the tag extension from 107 to 107 - *d*
crossings.

8 Hand-Off Views
================

``make views`` collects the views of both revisions under
``build/handoff/base`` and ``build/handoff/eco`` (``make views-base`` and
``make views-eco`` build one each). The engine's views are written from its
routed database by ``make views-engine`` (base) and ``make
views-engine-eco`` (ECO), each Liberty file in a session with only its own
corner loaded and from an SDC without a driving cell, so that the fast view
keeps the fast clock-to-output delays. The top is the same layout in both
revisions. Its ECO GDS is merged again with the ECO engine's GDS view.

The table lists the views of each revision and what each was checked
against.

===========================  ==========================  ================================
View                         Files                       Checked against
===========================  ==========================  ================================
Engine GDS                   ``sector_engine.gds``       engine sign-off DRC and LVS
Engine LEF (pin placement)   ``sector_engine.lef``       not compared; the top is placed
                                                         with the abstract of the engine's
                                                         floorplan, whose pins the routed
                                                         engine keeps
Engine Liberty, per corner   ``sector_engine_slow.lib``  the top's sign-off timing
                             ``sector_engine_fast.lib``  through the views against flat
                             ``sector_engine_typical``   timing of both netlists (own
                             ``.lib``                    check)
Engine netlist and SPEF      ``sector_engine.v``,        the engine's equivalence and
                             ``sector_engine.spef``      rtl checks
Top GDS, netlist, SPEF       ``ilion_rm.gds``,           the top's sign-off DRC, LVS,
                             ``ilion_rm.v``,             equivalence and timing
                             ``ilion_rm.spef``
SDC of both levels           ``*_func.sdc``,             the sdc and constrained checks
                             ``*_shift.sdc``             of both sign-off runs
===========================  ==========================  ================================

The engine's LEF obstructs M1 to M6 over the engine's core only, which
leaves the 1.08 um between core and outline open on the three sides
without pins, and the top routes there (173 signal nets in run r19). The
engine must therefore keep its own wires inside the obstruction. The base
engine has two nets whose M3 wires pass it by 0.03 to 0.07 um
(``u_writer/net11141`` and ``u_writer/net11158``, east side); the top's DRC
and LVS with the merged GDS are the check that no top wire meets them. The
ECO stage obstructs the die outside the abstract's obstruction before its
route, since its first route put about 100 wire shapes there and one met a
top wire (run r19).

Every data input of the engine's Liberty views carries ``max_transition``
of 80 ps. The views' setup and hold arcs are scalars, taken at the ramp of a
BUFx4 driver (12 to 14 ps at SS), so the top must keep the ramps at the
engine pins within that limit for the views to hold.

Hold on paths launched inside the engines reads better through the views
than in flat timing, by 15.4 ps at FF and 27.4 ps at SS on the worst such
path of run r16 (``u_sector3/trk_data`` into the sorter's collect
registers). Two effects of the views cause it. Each clock-to-output arc is
taken from the late path behind the output, and the ASAP7 Liberty's pin
capacitance ranges put the late path about 4% above the early one with no
derate at all (9.1 ps at FF, 17.0 ps at SS). The views of run r16 were also
written after the engine had been timed in the same session, and every
clock-to-output arc then kept the output buffer's delay into the 5 fF port
load of the views' SDC (6.2 ps at FF, 11.6 ps at SS), although the top adds
its own load. A view written before any timing in its session, with an
early derate of 0.912 on the eight engine instances in the top's timing
through the views, came within 1.2 ps of flat timing at both corners on
that path.

Both changes are in the flow from run r19. ``sector_engine_views.tcl``
writes each model before any other timing in its session (the arc of
``trk_data[83]`` at FF fell from 240.8 to 234.0 ps). The top's repair stage
reads ``ilion_rm_repair.sdc``, which adds the early cell derate of 0.912 on
the engine instances to the flow SDC, so that hold is repaired as flat
timing reads it. The sign-off SDC keeps the derate of 0.95 everywhere: the
derate is a repair margin, and flat timing stays the reference for hold on
paths that the engines launch.

The worst hold path through the views at SS in run r16 is an input path
(``cand_data[39]`` into ``u_dispatcher/g_input[0].word[10]``), which reads
8.8 ps worse flat. The port budgets count from the register clock pin
nearest the mean arrival, and flat that pin is one of the engines'
registers (621.5 ps), while through the views it is one of the hit
router's (630.3 ps). The flat timing check therefore takes the mean over
the top's own registers, as the top's sign-off does.

Setup into the engines reads better through the views than flat, for the
same kind of reason. The views' setup arcs are the engine's internal data
delay less its internal clock delay, plus the register's setup time, with
no derate, while flat timing takes 1.05 on the internal data path and 0.95
on the internal clock path, as on the top's own cells. In run r25 the worst
setup path flat at func SS runs from ``u_clock_control/core_reset`` through
``u_sector0/rst_core`` into ``u_sector0/u_control/cand_ready`` (+5.2 ps),
with 259.0 ps of data and 227.3 ps of clock inside the engine. Through the
views the same path reads +33.6 ps, on a setup arc of 34.7 ps where flat
timing spends 63.1 ps (259.0 - 227.3 + 31.4). Without derates the internal
figures would be 246.7 and 239.3 ps, and the arc 38.8 ps, so the derates
account for about 24 of the 28.4 ps. The worst figures of the two
analyses (+12.4 ps through the views, +5.2 ps flat) are therefore on
different paths. Flat timing is the reference for setup on paths into the
engines too. The top's trim stage keeps 36 ps of setup through the views at
every engine input, since the path into ``u_sector7/hit_data[49]`` read
32.6 ps worse flat in run r29 (a view arc of 5.7 ps against 31.3 ps from
the engine's derated paths).

The mean latency of the engine's registers behind its clock pin is written
beside the views, and the top's clock tree allows for it. The table gives
the figures of run r16 (base revision).

===========  ================
Corner       Engine latency
===========  ================
SS           254.1 ps
TT           194.8 ps
FF           160.5 ps
===========  ================

All 382 engine pins lie on its south edge, on M5 at the die edge (y =
0.04 um), except the supply pins, which are the engine's M6 straps. The
table gives the pin groups with their x span in the engine's own
coordinates (run r16). The top row of engines is placed R0 and the bottom
row MX, so the pins of every engine face the band.

===========================  =====  ======  ====================
Pins                         Width  Dir     x span (um)
===========================  =====  ======  ====================
``hit_valid``, ``hit_data``  2, 64  in      8.4 to 109.4
``cand_valid``,              2, 128 in      24.4 to 92.8
``cand_data``
``trk_valid``, ``trk_data``  2, 128 out     44.0 to 73.4
``bx_count``                 12     in      61.4 to 62.4
``cfg_window``,              5, 11, in      62.5 to 64.5
``cfg_radius_max``,          6
``cfg_min_votes``
``scrub_req``, ``rst_core``  1, 1,  in      64.6 to 64.8
``clk_core``                 1
``cand_ready``, ``busy``,    1, 1,  out     64.9 to 65.5
``hit_ready``,               1, 2,
``sts_hit_drop``,            1, 1
``sts_pair_done``,
``sts_shared_overflow``
``scan_en``, ``scan_mode``,  1, 1,  in      65.6 to 66.1
``scan_in``                  4
``scan_out``                 4      out     66.2 to 66.4
===========================  =====  ======  ====================

The ``fakeram7_256x32`` model has a typical corner only. Every figure that
rests on it is an estimate: SRAM timing at the slow and fast corners, the
SRAM share of power and the IR drop that follows from it.
