=================
Ilion-RM Power
=================

1 Summary
=========

Ilion-RM draws about 323 mW at full load and about 128 mW at idle at the
typical corner (0.7 V, 25 C), of which the 48 SRAMs account for 120 mW as
an estimate. The standard cells draw 203.4 mW at full load and 8.5 mW at
idle, 4.16% of full load against the specification's limit of 15%. The
figures are from the base revision of run r29, the signed-off top. The
ECO revision draws 0.2 mW more at full load, and its idle share is also
4.16% (section 4).

2 Method
========

Standard-cell power comes from the idle-power check (``make idle-power``)
on the final netlists with their parasitics, at the typical corner, with
the activity of two testbench runs of each level:

* full load: run ``workload`` (a pair every 38 cycles per engine, and the
  top's all-sector workload),
* idle: run ``idle``, with the core clock running and no hits or
  candidates, between its start and end marks.

The split into clock tree and logic is made by ``scripts/power_split.py``
from the check's per-instance tables. The clock tree holds the clock gates
and the buffers of the tree builder and of the flow's clock scripts, and
the logic holds every other cell, flops included. Each SRAM is counted at
2.5 mW at full load and at idle alike, because the ``fakeram7_256x32`` model
has a typical view only and no figure for a clock-gated bank. Every figure
that includes the SRAMs is therefore an estimate.

3 Base Revision
===============

The table gives the power of each part in mW (run r29: the engine of run
r18, the top after its trim stage).

================================  =========  =========  =========  =========
Part                              Full load  Full load  Idle       Idle
                                  clock      logic      clock      logic
================================  =========  =========  =========  =========
Sector engine, one copy           7.96       16.33      0.06       0.33
Sector engines, eight copies      63.67      130.63     0.47       2.62
Top, own cells                    4.23       4.82       3.93       1.44
Standard cells, whole chip        67.90      135.45     4.40       4.06
SRAMs, 6 per engine (estimate)    120.0                 120.0
================================  =========  =========  =========  =========

The totals are given below.

================================  ===========  ===========  ===========
Total                             Full load    Idle         Idle / full
================================  ===========  ===========  ===========
Standard cells, one engine        24.29 mW     0.39 mW      1.59%
Standard cells, top               9.05 mW      5.37 mW      59.35%
Standard cells, whole chip        203.35 mW    8.46 mW      4.16%
Whole chip with SRAMs (estimate)  323.35 mW    128.46 mW
================================  ===========  ===========  ===========

At idle the engines' clocks are gated at the sector gates, and each engine
wakes only for its scrub pass. Most of the idle power is the top's tree up
to the sector gates and the unit gates, which keeps running with the core
clock. The sign-off run of the engine reads 55.7 mW for one engine at full
load, of which 31.4 mW is the SRAM view's own figure, and that of the top
reads 454.6 mW for the whole chip (run r29). This note counts the SRAMs at
the specification's 2.5 mW each instead.

4 ECO Revision
==============

The ECO revision adds 123 cells to the read scheduler of each engine (the
arbiters' compares, count buffers and count inverters) and no flop, and
swaps 29 cells of the lengthened grant paths to a faster Vt. The top is the
base revision's top of run r29 with the ECO engine's views. The table gives
the power of each part in mW, from the idle-power check of the ECO
revision (``make checks-eco``, run r29, engine of run r18).

================================  =========  =========  =========  =========
Part                              Full load  Full load  Idle       Idle
                                  clock      logic      clock      logic
================================  =========  =========  =========  =========
Sector engine, one copy           7.96       16.35      0.06       0.33
Sector engines, eight copies      63.67      130.82     0.47       2.63
Top, own cells                    4.23       4.82       3.93       1.44
Standard cells, whole chip        67.90      135.64     4.40       4.07
SRAMs, 6 per engine (estimate)    120.0                 120.0
================================  =========  =========  =========  =========

The totals are given below.

================================  ===========  ===========  ===========
Total                             Full load    Idle         Idle / full
================================  ===========  ===========  ===========
Standard cells, one engine        24.31 mW     0.39 mW      1.59%
Standard cells, top               9.05 mW      5.37 mW      59.35%
Standard cells, whole chip        203.54 mW    8.47 mW      4.16%
Whole chip with SRAMs (estimate)  323.54 mW    128.47 mW
================================  ===========  ===========  ===========

The new logic adds 0.02 mW per engine at full load, all of it in the
scheduler, and leaves the clock tree as it was, since the stage adds no
clock buffer. The sign-off run of the ECO engine reads 55.7 mW at full
load, as the base engine's does, and that of the ECO top 454.8 mW (run
r29).
