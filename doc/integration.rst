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
5. Write the configuration over the ring and clear ``STATUS.RELOAD``.

A core reset at any later time sets ``STATUS.RELOAD`` again. The ring master
should poll it and reload the configuration when it is set.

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
come from scan insertion at layout (see runs). The engine's chains hold
1,942 or 1,943 flops, the top's ``clk_core`` chains 1,927 or 1,928 and its
``clk_ring`` chain 111. Every stage has an inverting scan flop (SDFH, output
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

The views below are built by the repository's Makefile for each revision
(base and ECO). The engine's views (``make views-engine``) are written from
its routed database, each Liberty file in a session with only its own
corner loaded and from an SDC without a driving cell, so that the fast view
keeps the fast clock-to-output delays. The mean latency of the engine's
registers behind its clock pin is written beside them (253 ps at SS and
161 ps at FF in run r09), and the top's clock tree allows for it.

===================  =======================================================
View                 Content
===================  =======================================================
GDS                  ``sector_engine`` and ``ilion_rm``
LEF                  Abstract of both levels, pins and obstructions
Liberty              Timing model of both levels, one file per corner
Netlist              Final Verilog netlist of both levels
SPEF                 Extracted parasitics, one file per corner
SDC                  Constraints per mode (``func``, ``shift``)
===================  =======================================================

The ``fakeram7_256x32`` model has a typical corner only. Every figure that
rests on it is an estimate: SRAM timing at the slow and fast corners, the
SRAM share of power and the IR drop that follows from it.
