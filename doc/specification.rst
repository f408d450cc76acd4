======================
Ilion-RM Specification
======================

1 Design
========

Ilion-RM is the road manager of a second-stage muon trigger. It takes
drift-tube hits from 16 front-end streams and muon candidates from the
first-stage trigger, fits every candidate inside its road and sends the fitted
tracks out, sorted by sagitta, once per bunch crossing. The chip serves eight
trigger sectors. Each sector is fitted by one copy of a hardened partition,
the sector engine (``sector_engine``), and the top level (``ilion_rm``)
holds the hit ingest and router, the candidate dispatcher, the track sorter,
the register ring and the root clock control. The design is built on the
ASAP7 PDK and closes at 1,040 ps on ``clk_core``. Every engine holds six
``fakeram7_256x32`` SRAMs as hit banks, 48 macros in all.

Ports, word formats, registers and the outcome of every conflict seen from
the pins are given in *Ilion-RM Interface*. Chip integration is covered by
*Ilion-RM Integration Notes*.

2 Sector Engine
===============

2.1 Units
---------

The engine is made of the units below. The fit units are grouped under one
``fit_array`` instance, and all other units form the memory side.

==========================  ===================================================
Unit (module)               Function
==========================  ===================================================
``hit_writer``              Two lane input registers, tag extension, six write
                            queues of 8 entries
``hit_bank`` (six)          SRAM wrapper with port register, reset sweep and
                            scrub pass
``road_unit``               24 addresses per candidate, tangent offset ``dx``,
                            outside flags, shared-address mask
``read_scheduler``          Shared reads first, then per-slot bank choice
``bank_arbiter`` (six)      Port priority of one bank and the conflict rule
``read_crossbar``           6-to-2 crossbar and crossbar register
``fit_slot`` (two)          Filter, tangent offsets, histogram, row maxima,
                            running peak
``ownership_scoreboard``    Owner, *dx* and *R* of every layer of the pair,
                            list of shared hits
``award_unit``              Three-cycle award loop over the shared hits
``fit_row_max``             Row maxima of the award loser, one unit
                            shared by both slots
``segment_unit``            Station means and sagitta from the final peak
``engine_control``          Pair sequencing, configuration capture,
                            ``cand_ready``, ``busy``, status pulses
==========================  ===================================================

2.2 Data Flow
-------------

Hits arrive on two lanes. The hit writer extends each 7-bit tag to a 12-bit
crossing against the engine's registered copy of ``bx_count`` and queues the
hit for its bank. A bank holds one station multilayer (4 layers of 64 tubes),
and the word of a tube is addressed by ``{layer in bank, tube}``. A write
replaces the word, so a bank holds the latest hit of every tube.

A pair is one or two candidates of one sector and one crossing. Slot 0 holds
the first candidate and slot 1 the second, and a lone candidate runs in slot 0.
At the transfer the engine extends the candidate tag against the
``bx_count`` at its pins in the transfer cycle, and samples
``cfg_window``, ``cfg_radius_max`` and ``cfg_min_votes``, which then hold for
the whole pair. The road unit turns each candidate into one address per layer,
24 per slot and 4 per bank, and marks the layers where both slots address the
same word. The read scheduler sends the reads, the crossbar delivers each
word to its slot, and each slot filters the word and votes it into its
histogram. After the last vote the award unit settles the shared hits, and
the segment unit computes the sagitta of each slot. Both tracks leave the
engine in one cycle.

2.3 Road
--------

For slot *s* with candidate position ``pos`` (10 bits, unsigned) and
``slope`` (8 bits, signed), layer *l* = 0 to 23 lies in bank *l* / 4 at layer
in bank *j* = *l* mod 4. The road unit computes the values below in units of
*q* = tube pitch / 16.

* *P(l)* = ``pos`` + ``slope`` x *l*, signed, 13 bits wide.
* *st(l)* = 8 for odd *l* and 0 for even *l*, which is the half-tube stagger.
* *u* = *P(l)* - *st(l)*.

When *u* < 0 or *u* >= 1024 the layer lies outside the chamber. The tube is
clamped to 0 (for *u* < 0) or 63, the word is still read, the filter rejects
it and *dx* = 0. Otherwise the tube is *t* = *u*\ [9:4] and *dx* = 8 -
*u*\ [3:0] (signed, -7 to 8), which is the tube centre minus the road position.
The address of layer *l* is ``{j, t}``. Layer *l* is a shared address when
both slots hold a candidate and their addresses in that layer are equal.

2.4 Read Scheduling
-------------------

Every slot reads exactly one word per layer. The reads of a pair are sent
in two phases.

1. The shared addresses are read first, one per cycle in layer order. Each
   word goes to both slots in the same cycle.
2. The remaining reads are sent per slot. In every cycle each slot asks for
   the bank where it has the most reads left, ties to the lowest bank, and
   names as second choice the bank with most reads left among the others
   (same tie rule). Within a bank a slot reads its layers in layer order.

When the first choices of both slots are the same bank, one slot is served
and the other takes its second choice, or idles when it has none. The
conflict rule decides which slot is served.

====================  ========================================================
Revision              Slot served on a conflict
====================  ========================================================
Base                  Slot 0
ECO                   The slot with more reads left in its whole road, ties
                      to slot 0
====================  ========================================================

A lone candidate reads its 24 words in 24 cycles.

**Bound of 28 cycles.** With *S* shared addresses, phase 1 takes *S* cycles.
A shared address takes the same bank and layer in both roads, so both slots
enter phase 2 with the same number of reads left in every bank, 4 - *S_b*
for bank *b*. The length of phase 2 then depends only on the six counts
*S_b* (0 to 4), which gives 5^6 = 15,625 patterns. All of them were worked
through under both rules, and the read phase *I* takes the cycles below.

==================  =============  ==========================================
Shared addresses    Longest *I*    Pattern reaching it
==================  =============  ==========================================
0 to 16 (even)      24             every pattern
1 to 17 (odd)       25             every pattern
18, 19, 20          *S* + 8        one bank with no shared address
21 to 24            48 - *S*       unshared layers of both slots in one bank
==================  =============  ==========================================

A bank with no shared address must serve 8 reads in phase 2, one per cycle,
so *I* = *S* + 8 whenever such a bank exists and *S* is 18 or more. The worst
case is *S* = 20 with the four unshared layers of both slots in one bank, so
*I* = 20 + 8 = 28. Two slots never take less than 24 cycles, because each
slot reads one word per cycle. The pattern in which banks 1, 3 and 5 hold
only shared addresses and banks 0, 2 and 4 only unshared ones takes 24
cycles under both rules. The two rules give the same bound, because phase 2
always starts from equal counts.

2.5 Bank Port
-------------

Each bank has one port and serves one access per cycle, in the priority order
below.

1. Pair read
2. Reset-sweep write
3. Hit write (head of the bank's queue)
4. Scrub access

Reads never wait for writes, so hit traffic cannot lengthen the latency.

2.6 Filter and Tangent Offsets
------------------------------

A word read for slot *s* in layer *l* is accepted when the layer is not
outside, the word's valid bit is 1, the age of the hit against the candidate
is within the window (*Ilion-RM Interface*, section 4) and the radius is at
most ``cfg_radius_max``.

With *A* = ``ANGLE_BINS`` angle rows, row *k* = 0 to *A* - 1 and radius *R* =
radius[10:8] (0 to 7, in *q*), the offsets of an accepted hit are:

* *m_k* = 2 *k* - (*A* - 1), and *w_l* = 2 *l* - 23.
* *term(k, l)* = floor(*m_k* x *w_l* / 16), an arithmetic shift right by 4.
* *a+* = *dx* - *term* + *R* and *a-* = *dx* - *term* - *R*.
* *bin+* = (*a+* + 32) >> 1 and *bin-* = (*a-* + 32) >> 1.

At *A* = 10 the term lies in -13 to 12, so \|\ *a*\ \| <= 28 and both bins lie
in 2 to 30. Every accepted hit therefore adds exactly 2 *A* counts for every
*A* from 6 to 10.

``ANGLE_BINS`` is a parameter of ``sector_engine`` and may be set from 6 to
10. It is set to 6 (``ANGLE_BINS_DEFAULT`` in ``ilion_pkg``), the lowest
allowed value, because the histograms and the row-maximum trees grow with it
and the first synthesis at 8 was far over the cell estimate (run record
*r01 to r03: first synthesis of the sector engine*). The benches size their
model from the same package value.

The slot keeps only *dx* and *R* of each voted layer, in the ownership
scoreboard. The award loop and the segment unit recompute *bin+* and *bin-*
from them through the same offset logic, so a stored hit gives exactly the
bins it voted with.

2.7 Histogram and Peak
----------------------

Each slot holds *A* rows of 32 bins of 6 bits, cleared at the start of each
pair. An accepted hit adds 1 to bin (*k*, *bin+*) and 1 to bin (*k*, *bin-*)
in every row, 2 when the two coincide. A bin holds at most 48 counts (24
hits), so it never saturates on the way up.

The peak is the bin with the largest count. Ties go to the lowest index *k* x
32 + *b*. A slot with no accepted hit has the peak height 0 at *k* = 0, *b* = 0.
The running peak is updated from the bins touched by each vote and is exact
one cycle after the last vote.

2.8 Shared Hits and Awards
--------------------------

A hit is shared when its layer is a shared address and both filters accept
it. When only one filter accepts a hit in a shared address, the hit belongs
to that slot without an award, so a slot never loses votes it did not cast.

The first 12 shared hits in layer order are awarded. Shared hits beyond 12 are
still read and keep their votes in both slots, are not awarded, and set the
shared-overflow flag of both tracks. The engine then pulses
``sts_shared_overflow`` once for the pair. A pair can hold up to 24 shared
hits (one per layer), but never more than 12 awards, so the award loop takes
at most 36 cycles.

Awards run in layer order, lowest layer first. One award takes three cycles
and awards are never overlapped, because each one must see the peak moved by
the one before.

1. For each slot with peak (*k\*_s*, *b\*_s*), the residual is the smaller of
   \|\ *bin+_s(k\*_s)* - *b\*_s*\ \| and \|\ *bin-_s(k\*_s)* - *b\*_s*\ \|,
   with each slot's bins recomputed from its own *dx* and *R* of that layer.
   Slot 0 wins when its residual is less than or equal to that of slot 1.
2. The loser's bins of that hit are decremented in every row (by 2 where
   *bin+* = *bin-*), saturating at 0, and its row maxima are recomputed from
   all its bins. A decrement below zero is a design error and is caught by
   an assertion.
3. The maximum over the rows gives the loser's new peak, with the tie rule of
   section 2.7.

The winner's histogram and peak are unchanged, and the loser no longer owns
the hit.

2.9 Segment and Sagitta
-----------------------

A hit is owned by a slot when the slot accepted it and did not lose it in an
award. With the final peak (*k\**, *b\**) of the slot, every owned hit in
layer *l* gives the residual *r_l*:

* *d+* = *bin+(k\*)* - *b\** and *d-* = *bin-(k\*)* - *b\** (signed).
* *r_l* = *d+* when \|\ *d+*\ \| <= \|\ *d-*\ \|, otherwise *d-*.

The bins at row *k\** are recomputed from the stored *dx* and *R* of each
layer (section 2.6).

Station *s* = 0, 1, 2 covers layers 8 *s* to 8 *s* + 7 (banks 2 *s* and
2 *s* + 1). With *S_s* the sum of *r_l* over the owned hits of station *s* and
*n_s* their count, the results are:

* mean_s = (*S_s* x RECIP[*n_s*]) >>> 4, an arithmetic shift with floor,
  where RECIP = {0, 256, 128, 85, 64, 51, 43, 37, 32} for *n* = 0 to 8.
* sagitta = mean_1 - ((mean_0 + mean_2) >>> 1), 14 bits signed, in units of
  bin / 16.
* station missing when any *n_s* is 0.
* fit valid when the peak height is at least ``cfg_min_votes``.

A mean lies within +/-496, so the sagitta never exceeds 14 bits.

2.10 Latency
------------

Latency is counted from the candidate at the engine pins in its transfer
cycle (cycle 0) to ``trk_valid`` at the pins. The budget below holds for
``ANGLE_BINS`` = 6 to 10 and for both conflict rules, because every stage has
a fixed cycle count and the read phase is bounded by 28 cycles under both
rules.

==============================================  ========  ============
Stage                                           Cycles    Ends in cycle
==============================================  ========  ============
Candidate input register and tag extension      1         1
Road addresses and shared mask                  1         2
Read phase, worst case                          28        30
Issue register and SRAM access                  2         32
Crossbar register                               1         33
Filter and tangent offsets                      2         35
Histogram update                                1         36
Running peak                                    1         37
Awards, 12 at 3 cycles                          36        73
Segment and sagitta                             3         76
Output register                                 1         77
**Total (limit 80)**                            **77**
==============================================  ========  ============

A pair with *n* awards takes 3 *n* award cycles, so the latency is exactly
*I* + 13 + 3 *n* for read phase *I*, and at most 41 + 3 *n*. The limit of 80
cycles leaves a margin of 3.

The engine testbench checks every pair against *I* + 13 + 3 *n*. The
longest latency seen in the base revision's runs is 74 cycles, because the
directed patterns of its ``worst`` run do not include a 28-cycle read phase.
The ECO revision's testbench adds the run ``conflict``, whose longest pair
has a read phase of 28 cycles and 12 awards and is checked at exactly 77
cycles.

2.11 Pair Interval
------------------

The pair interval is the mean number of cycles between transfers under
sustained load, with a limit of 72. The next pair may start its reads while
the previous pair is still in its awards. Two resources set the earliest
start. The award loop borrows the offset logic of the fit slots, and the
histograms may be cleared only after the segment unit has taken the pair.
The engine therefore starts the next pair's reads so that its first word
reaches the slots in the cycle after the award loop ends, which is also the
cycle in which the segment unit takes the pair. The first vote then comes
two cycles later, after the clear. The interval between the first reads of
consecutive pairs is built up per stage as follows.

=====================================================  ========
Stage held by the pair                                 Cycles
=====================================================  ========
Read phase, worst case                                 28
Last read to crossbar register (issue register,        4
port register, SRAM, crossbar register)
Filter, tangent offsets and histogram update           2
Running peak                                           1
Awards, 12 at 3 cycles                                 36
Next pair's first read to its first word, overlapped   -4
**Engine, worst case**                                 **67**
Top's reaction to ``cand_ready`` (registered copy and  2
dispatcher pin register)
**Worst case at the top (limit 72)**                   **69**
=====================================================  ========

``cand_ready`` can rise only after the pair's last word has passed the
filter, so the interval at the engine pins is *I* + max(8, 3 *n* + 3) cycles
for read phase *I* and *n* awards, when the sender transfers in the first
cycle of ``cand_ready``. The largest *I* (28) needs 20 shared addresses, so
12 awards can occur together with it, and the engine bound of 67 is reached.
The stages do not depend on ``ANGLE_BINS``, and *I* has the same bound under
both conflict rules, so the figures hold for *A* = 6 to 10 and both
revisions. A pair never takes less than 32 cycles, so the read phases of
consecutive pairs are at least 8 cycles apart.

The engine testbench measured a mean interval of 38 cycles in its
``workload`` run, and the top testbench 66 cycles for its slowest sector in
its ``workload`` run. Both are means over the runs' own traffic. The 69-cycle
case is not measured.

2.12 Write Queues and Hit Rate
------------------------------

Each bank has a write queue of 8 entries that takes up to 2 hits per cycle
(lane 0 first). No hit is dropped when each bank receives at most 8 hits in
any 16 consecutive cycles and at most one hit per cycle, for example one hit
every two cycles or bursts of 8. The derivation follows.

A queue is written in every port cycle not taken by a pair read, because the
sweep runs only while the top drops the sector's hits and the scrub has the
lowest priority. The backlog at the end of any window of cycles is at most
the hits that arrive in the window less the free port cycles in it. A bank
serves at most 8 reads per pair (4 per slot, a shared read counting once),
and the read patterns of all 15,625 shared-address patterns were worked
through under both rules, for one pair alone and for two pairs 2 to 6 cycles
apart. The largest backlog is given below.

=============================================  =================  ============
Arrivals at one bank                           Largest backlog    Queue of 8
=============================================  =================  ============
8 in 16 cycles, one per cycle, one pair or     8                  no drop
pairs 2 to 6 cycles apart
8 in 16 cycles, two per cycle, one pair        8                  no drop
8 in 16 cycles, two per cycle, pairs 2 to 5    9                  one drop
cycles apart
7 in 16 cycles, two per cycle, one pair or     7                  no drop
pairs 2 to 6 cycles apart
=============================================  =================  ============

The backlog of 9 needs a bank that serves 8 reads of one pair in a row and
then the 4 shared reads that open the next pair, 12 reads within 20 cycles,
with two bursts of 8 hits at two per cycle placed around them. The rate is
therefore stated with at most one hit per cycle per bank. The built engine
keeps consecutive read phases at least 8 cycles apart (section 2.11), so the
cases with pairs 2 to 6 cycles apart do not occur and the limit of one hit
per cycle is kept as margin. The engine testbench holds one bank at 8 hits
in 16 cycles, both as one hit every two cycles and as bursts of 8, while
pairs run (run ``bank_rate``).

The room of a queue is taken from its count at the start of the cycle, so a
write in the same cycle does not free an entry for a hit that arrives in it.
Lane 0 is given the first free entry.

A hit is in its bank at most 40 cycles after it was at the engine pins,
provided its bank stays within the no-drop rate. A hit at the pins in cycle
0 is in its lane register in cycle 1 and in its queue in cycle 2. At most 7
hits are ahead of it, and the reads of at most two pairs (16 port cycles)
fall into the next 24 cycles, because read phases start at least 32 cycles
apart. Its write is therefore issued by cycle 25 and reaches the SRAM at the
end of cycle 26, well within the 40 cycles stated.

2.13 Reset Sweep and Scrub
--------------------------

After ``rst_core`` falls the engine writes an invalid word to all 256
addresses of every bank, which takes 256 cycles. ``hit_ready`` rises when the
sweep ends, and ``cand_ready`` stays low until then.

A scrub pass starts on ``scrub_req`` and is ignored while a pass runs or
during the sweep. It reads every word of every bank in address order, in port
cycles left free by reads and writes, and writes an invalid word where the
stored hit is valid and its age (*C* - *X_h*, plus 3,564 when negative) is at
least 2,048 crossings. The invalidating write is cancelled when a hit write
to the same address was granted after the scrub read. On idle banks a pass
takes 256 to 512 cycles. With a pass every 1,024 crossings no stored hit
grows older than about 3,100 crossings, well short of the orbit of 3,564, so
an old word cannot alias into a window.

2.14 Busy and Internal Clock Gates
----------------------------------

``busy`` is a registered output. It covers the input registers, the write
queues, a pair anywhere in the pipeline, the reset sweep, a scrub pass, the
output registers and pending status pulses. It stays high for at least 2
cycles after all of these have ended, and is low from the fourth cycle after
the last cycle in which the engine holds work (for example the last
``trk_valid`` cycle).

The histograms, the ownership scoreboard and the segment unit have clock
gates of their own, which are enabled while they hold a pair. All flops use
synchronous resets except those inside the synchronizer wrappers.

3 Top Level
===========

The top contains the units below. Every engine port is driven from a top
register and every engine output is registered at the top.

======================  ======================================================
Unit                    Function
======================  ======================================================
Hit ingest              16 stream input registers (32 bits and valid) and the
                        ``hit_bcr`` register, phase counter and ``bx_count``
Hit router              A queue of 4 per stream, and per sector two lanes,
                        each an 8-to-1 round-robin (lane 0 over streams 0
                        to 7, lane 1 over streams 8 to 15)
Candidate dispatcher    8 sector queues of 4, pairing by crossing, send
                        control per engine
Track sorter            One collection entry per engine and slot (16) for
                        each crossing period, a sort bank ranked by
                        \|sagitta\| 4 entries per cycle, 4 words per cycle
                        out from phase 19
Register ring           Byte-wide ring node on ``clk_ring``, handshake to
                        the core registers, configuration and counters
Root clock control      Sector clock gates, scrub wake timer, reset
                        synchronizers and reset distribution
======================  ======================================================

The top sends a pair to an engine only when the engine is awake, the top's
registered copy of ``cand_ready`` is high and at least 4 cycles have passed
since the last pair to that engine, which is the round trip of
``cand_ready``.

4 Clocking
==========

4.1 Clocks
----------

The design has two clocks, both from outside the block. Their periods are
given below.

===============  ==========  ===========  ==================================
Clock            ``func``    ``shift``    Source
===============  ==========  ===========  ==================================
``clk_core``     1,040 ps    10 ns        24 x 40.079 MHz bunch clock (PLL)
``clk_ring``     20 ns       10 ns        Ring clock, asynchronous to core
===============  ==========  ===========  ==================================

One bunch crossing is 24 ``clk_core`` cycles (24 x 1,040 ps = 24.96 ns,
within 0.04% of the 24.95 ns bunch spacing). The phase counter (0 to 23)
defines the crossing period used by the sorter. Signals between the two
clocks cross only through the register handshake and two-flop synchronizers.

4.2 Sector Clock Gate
---------------------

Each sector has one clock gate at the engine's clock pin. Its enable is high
when any of the following holds:

* the core domain is in reset,
* the top's registered copy of the engine's ``busy`` is high,
* the router or the dispatcher holds a hit or a candidate for the sector,
* a scrub wake is pending or running,
* a transfer (hit or pair) was granted in the cycle before,
* fewer than 8 cycles have passed since the hold was last restarted by a
  registered grant or by ``scrub_req``.

The gate closes only after all of these have been false for 2 consecutive
cycles. The sector is awake when the enable has been high for at least 2
cycles, and the router and dispatcher grant a sector only while it is awake,
so the gate is open 2 cycles before a hit or pair reaches the engine pins.

The hold is restarted in every cycle in which the engine's ``rst_core`` is
high, so it runs for 8 cycles after the reset is released and the gate stays
open until ``busy`` reports the reset sweep.

The hold of 8 cycles covers the path from a transfer to the gate. A grant
in cycle -1 is registered in cycle 0, when the transfer reaches the engine
pins, and the hold runs from cycle 1 to cycle 8. The transfer is in the
engine's input register in cycle 1, ``busy`` is high at the engine pins in
cycle 2 and in the top's register in cycle 3. The hold therefore ends well
after ``busy`` has taken over, and a single hit keeps the gate open until
cycle 10 at the earliest. The grant is registered before it restarts the
hold because the grant itself depends on the sector being awake.

4.3 Scrub Wake
--------------

Every 1,024 crossings (``bx_count[9:0]`` wraps to 0 at phase 0, and also when
``hit_bcr`` restarts the count) every sector gets a scrub request. Its gate opens and, once the sector is awake, the
engine gets a one-cycle ``scrub_req``.

4.4 Idle Power
--------------

Idle means no hits and no candidates while ``clk_core`` runs. All sector
gates are then closed except during scrub wakes. A scrub pass takes at most
512 cycles of the 24,576 cycles between wakes, so the wakes cost about 2% of
an engine's clock power. The ingest, router, dispatcher and sorter registers
have clock gates enabled by valid data, so at idle the clock power that
remains is the top's tree up to the sector gates and those register gates,
and the ring clock. The idle standard-cell power, leakage included, must be
at most 15% of the full-load figure over the whole design.

4.5 Clock Trees
---------------

Both levels build their trees from BUFx12 cells, with clock wires estimated
on M5 and routed on M4 and above. In the engine the six SRAM clock pins are
taken off before the tree is built and each is hung on the nearest ungated
leaf net of the register tree afterwards, so the banks are clocked with the
registers that load their address and data. The internal clock gates of the
histograms, the scoreboard and the segment unit are balanced by the tree
builder against the ungated registers.

An engine's registers are clocked its inner latency after its clock pin
(253 ps at SS in run r09). At the top, the sector gates are therefore built
apart from the rest of the tree, as follows:

1. The engine clock pins are taken off before the tree is built, so the
   tree builder balances only the top's own registers and clock gates.
2. Each sector gate is moved next to its engine's clock pin and fed from
   the ``clk_core`` port by a chain of its own, one BUFx12 per 100 um of the
   path.
3. A delay chain at the port moves the top's whole tree later, until the
   sixth earliest engine's registers meet the mean arrival of the top's
   registers. The engines that are earlier still get delay buffers at the
   head of their own chain.
4. The delay chain and the engines' delay buffers are moved from the
   port's edge rows to the channel rows above the first M8 VDD strap
   (7.5 um), one to a row beside the channel's VDD strap, so that no
   supply rail carries more than two of them. In the edge rows they drew
   2.35% of static drop (run r28). The first buffer of each engine chain
   stays at the port with the long wire that it drives.

The table gives the result at SS in run r12.

=======================================  ===========================
Quantity                                 Run r12
=======================================  ===========================
Top registers, mean arrival              666 ps
Engine clock pins, target                413 ps
Engine clock pins, from the target       -44 to +44 ps
Delay chain at the port                  8 buffers
=======================================  ===========================

The engine with the longest path from the port (``u_sector3``, 431 um)
is the latest, so its registers are clocked about 44 ps after the top's.

5 Resets
========

5.1 Reset Synchronizers
-----------------------

Each domain has one asynchronous active-low reset input (``rst_core_n``,
``rst_ring_n``). Each is asserted asynchronously into a two-flop
synchronizer and released synchronously, then passes two plain flops in its
own domain so that assertion is also synchronous at the logic, and then one
distribution register. The engines get ``rst_core`` from a top register in
parallel with the distribution register. A second synchronizer of the same
kind brings ``rst_ring_n`` into the core domain for the reload notice
(5.2). Both clocks must run during reset.

Edges are counted in the domain's own clock, edge 1 being the first rising
edge after the input changes (one edge later when the change falls inside
the setup and hold window of edge 1). The timing is given below.

=========================================  ==============  ================
Event                                      After the fall  After the rise
=========================================  ==============  ================
Distributed reset and ``rst_core`` change  edge 3          edge 5
Units cleared, or first running edge       edge 4          edge 6
Engine's internal reset register changes   edge 4          edge 6
=========================================  ==============  ================

A sector whose gate was closed at the fall sees ``rst_core`` one edge later,
because the reset first opens its gate.

A transfer taken at edges 1 to 3 after the fall is discarded when the units
are cleared at edge 4, and from edge 4 until the release no port takes a
transfer. A track or frame that has left the pins before edge 4 is not
recalled. After the release the units run from edge 6, and an engine's reset
sweep ends so that its ``hit_ready`` rises at edge 263 and the top's copy at
edge 264.

5.2 Minimum Length
------------------

Both reset inputs must be held low for at least 100 ns. The slowest clock,
``clk_ring``, sets this length, which is made up as follows.

=====================================================  ===========
Part                                                   ``clk_ring``
                                                       periods
=====================================================  ===========
Reset input to the first ring edge (asynchronous)      1
Two plain flops after the synchronizer                 2
Ring side's two-flop copy of the core reset            2
**Minimum length (100 ns)**                            **5**
=====================================================  ===========

The ring's copy of the core reset must see every core reset, to end an open
handshake with an error response. ``STATUS.RELOAD`` does not depend on it,
because the core side holds a reload notice from every core reset until a
ring side out of reset has taken it. The core side keeps the notice while
its own synchronizer of ``rst_ring_n`` shows the ring in reset. It needs
only a few of the more than 96 ``clk_core`` periods that 100 ns contains to
clear its synchronizers, its distribution flops and the engines' pipelines.

5.3 Effect of Each Reset
------------------------

The table below lists what each reset clears.

==============================  ==========================  =================
State                           ``rst_core_n``              ``rst_ring_n``
==============================  ==========================  =================
Configuration registers         To defaults                 Untouched
Counters, ``bx_count``, phase   To 0                        Untouched
Engines                         Reset, then swept           Untouched
Router, dispatcher, sorter      Emptied                     Untouched
Open register handshake         Ended, error response       Ring side cleared
Ring node, frame in progress    Untouched                   Cleared, dropped
``STATUS``                      ``RELOAD`` set              Cleared
==============================  ==========================  =================

While a domain is in reset no port behind it accepts a transfer. Hits and
candidates are not taken during a core reset, and core-register requests get
an error response.

6 Test
======

The design has full scan. Every flop is a scan flop except the two
asynchronous-reset flops of each ``reset_sync``, which have no scan
equivalent and stay off the chains. The ``sync_bit`` flops are on the
chains of their own clock, and no chain ends on a synchronizer's first
stage. Each chain is on one clock. The engine has four chains and the top five, four on
``clk_core`` and one on ``clk_ring``, so the chip has 8 x 4 + 5 = 37 chains.
``scan_mode`` drives the test enable of every clock gate, the sector gates
included, so every gate is open in scan. In ``shift`` both clocks run at
10 ns. The ``scan_out`` pins of the engine and of the top's own chains are
tied low in the RTL, and the chains are added at layout. After insertion
each ``scan_out`` follows the last flop of its chain in every mode, so its
value outside ``shift`` is not defined.

In ``func`` the paths from the core scan inputs are timed for hold only,
because with ``scan_en`` low no flop takes them. Their setup is timed in
``shift``. The engines' chains start at the engines' pins, up to 400 um from
the south-edge ports, and at 1,040 ps the wire alone misses the functional
budget of those inputs.

7 Floorplan
===========

7.1 Sector Engine
-----------------

The engine is a portrait rectangle of 1.6:1 at 52% starting utilization,
routed on M1 to M6 with its power grid up to M6. Its six banks stand in two
stacks of three, flush with the west and east edges, with their pin edges
facing inward. The ``fakeram7_256x32`` has its pins on its west edge, so the
east stack is unrotated and the west stack mirrored (MY). The strip beside
each stack holds that stack's write queues, bank arbiters and port
registers, and is placed at no more than 60% density so that the ECO's cells
can be legalized there. The crossbar lies between the stacks near the pin
edge. The two fit slots lie side by side in the middle with the award unit
and the scoreboard between them, so the award loop never shares a channel
with the read buses. All engine pins (about 380) are on the south edge.

7.2 Top
-------

The eight engines stand in two rows of four with plain channels of 10 to
12 um between columns. The top row is unrotated (R0) and the bottom row
mirrored about the x axis (MX), so the pins of every engine face a band of
about 40 um between the rows. The band holds the router, dispatcher, sorter,
clock control and ring. A strip along the west edge holds the hit ingest and
one along the east edge the track output registers. Candidates enter through
the middle channel from the north edge, and clock, reset, ring and scan from
the south edge. The top routes signals on M1 to M7 and straps power on M7 to
M9 over the engines. The engine's abstract obstructs M1 to M6 over its
core, and the top may route in the 1.08 um between core and outline, so the
engine keeps its own wires inside the obstruction.

The grid over the engines is sized from their current, 55.5 mW each at full
load (about 79 mA at 0.7 V, run r15). The M7 straps are 0.544 um wide at a
10.8 um pitch per rail, set so that a strap of each rail lies within 1.2 um
of every engine's vertical centre line. M8 straps of 1.92 um stand at a
10.8 um pitch and M9 straps of 1.92 um at 6 um, with the rails alternating,
because neither layer carries signals. The supply enters through bumps at a
30 um pitch per rail, with the VSS bumps half a pitch from the VDD bumps in
x and y. Each bump lands on a 12 um square pad over two M9 straps of its
rail, and the sign-off's source points are the strap points under each pad.
The pads lie above M9 and are not drawn in the top's layout, because the
kit's M9 width rule allows no 12 um square and its layer map has no pad
layer.

7.3 Derived Sizes
-----------------

The engine outline is set from the cell area of the first synthesis. With
standard-cell area *C* and macro area *M* = 6 x 8.36 x 42.0 um = 2,107 um2,
the core area is (*C* + *M*) / 0.52 and the width is the square root of that
area divided by 1.6. The planning estimate rested on about 7,300 flops at
``ANGLE_BINS`` = 8 (2,667 um2 as scan flops) and gave *C* of about
4,930 um2. The top follows from the engine: four engine widths, three
channels of 12 um and two edge strips of 10 um across, two engine heights and
the band of 40 um up. The die areas are goals of the sign-off from RTL
freeze on. The engine's goal is its outline at 52% starting utilization, and
the top's follows from it. The table gives the estimate next to the figures
measured in run r15.

=====================================  ========================  ==================
Size                                   Estimate                  Measured (r15)
=====================================  ========================  ==================
Engine standard-cell area *C*          4,930 um2                 9,115 um2 (run r07)
Engine core area (*C* + *M*) / 0.52    13,530 um2                21,505 um2
Engine outline                         92 x 147 um               115.9 x 185.5 um
                                                                 core, 118.1 x
                                                                 187.7 um die
Engine die area, goal 22,400 um2       13,524 um2                22,161 um2
Bank stack height                      3 x 42.0 = 126 um         126 um
Top width, 4 x 92 + 3 x 12 + 2 x 10    424, about 425 um         528.0 um die
Top height, 2 x 147 + 40               334, about 335 um         417.7 um die
Top die area, goal 223,000 um2         142,375 um2               220,523 um2
=====================================  ========================  ==================

The engine's flow configuration is ``flow/sector_engine/config.mk``. The
measured *C* is the synthesis cell area less the Liberty area of the six
SRAMs (2,064 um2).

8 Budgets
=========

The budgets of the two levels are listed below. The cell ceilings and the
IR-drop shares are limits of the sign-off. The size check of the sign-off
allows 1.5 times the planned ceiling.

===================================  ========================  ==================
Budget                               Sector engine             Top
===================================  ========================  ==================
Cells, planning estimate             25,000                    16,000
Cells, corrected from synthesis      76,000                    38,000
Cells, ceiling (twice the corrected  152,000                   76,000
figure)
Cells, current synthesis             75,763 (69,578 logic      37,715, engines as
                                     cells), ``ANGLE_BINS``    black boxes
                                     = 6
Static IR drop per rail, typical     0.6%, from its M6 pins    1.9%, from bumps
                                                               at 30 um pitch
                                                               per rail, each
                                                               held over its
                                                               12 um pad
Each SRAM                            2.5 mW                    counted in the
                                                               engines
SLVT share of cells                  at most 32%               at most 32%
Idle standard-cell power             whole design, at most     same limit
                                     15% of full load
Latency, candidate to track          80 cycles                 not budgeted
Pair interval                        72 cycles                 72 cycles, slowest
                                                               sector
===================================  ========================  ==================

The first estimates were about three times too low for the engine and 2.4
times too low for the top, with every unit at full function. The estimates
are corrected to the synthesized counts at ``ANGLE_BINS`` = 6, neither padded
nor cut, and the ceilings are twice the corrected figures. The first
synthesis had 92,766 logic cells in the engine. Setting ``ANGLE_BINS`` to 6
instead of 8 removed about 12,600 cells, an area pass on the segment unit, the
road unit, the hit writer and the histogram rows removed 27,000 more, and the
timing fix of the award loop added 5,000 back (run records *r01 to r03: first
synthesis of the sector engine* and *r07: engine area pass and RTL timing
fixes*). The two fit slots with their histograms, the row maxima, the segment
unit and the hit writer make up most of the engine. Most of the top's cells
are in the router's 16 lane multiplexers and the dispatcher's queue close-up
(run record *r04: first synthesis of the top level*). The chip as placed
holds about 650,000 cells, against the first estimate of 216,000.

The two IR shares add to the 2.5% per rail of the chip, since the drops of the
levels add. The first split was 0.75% and 1.75%. The routed engine measured
0.37% (run r15), so 0.15% of its share moved to the top, whose grid carries
the current of the eight engines, each counted from its own power run.

9 ECO
=====

After netlist freeze one ECO changes the conflict rule of the bank arbiters
to the ECO rule of section 2.4 (more reads left in the whole road wins, ties
to slot 0). The change lies on the SRAM address path. The plan gave it
about 60 gates and one flop per bank, in the bank strips. A first version
kept such a flop, loaded with the compare of the next read counts, and
missed setup by 97 ps at SS on the routed engine (run r16), because the next
counts settle only at the end of the conflict path. Each arbiter now
compares the registered counts (``reads_left``) directly, which is exact in
every cycle and settles long before the wants. The ECO thus adds about 20
gates per bank and one buffer per count bit and no flop, so the clock tree
and the scan chains are unchanged. Its cells stand beside the scheduler
logic that they join, above the bank stacks, because the count registers
and the conflict logic lie 45 to 150 um from the strips. The clock tree,
the macros, the partition pins and the top stay frozen. The ECO is a script on the routed database of the
sector engine, checked for equivalence with the changed RTL and signed off
again to the same targets. The read phase stays within 28 cycles under the
new rule, so the 80-cycle bound holds. Both revisions are delivered.

The frozen RTL and scripts build the base revision. The RTL and testbench
changes of the ECO revision are patches in ``eco/``, which ``make
eco-source`` applies to a copy under ``build/eco/src``. The reference model
takes the conflict rule as a setting (``+conflict_rule=eco``). At the pins
the rule changes only which bank is read in which cycle, so of the ECO
testbench's directed cases only the one in which slot 1 is ahead can fail on
the base RTL. Ties and the shared-first order of review case S2 give the same
read phase under both rules.
