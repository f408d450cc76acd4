==================
Ilion-RM Interface
==================

1 Design
========

Ilion-RM exchanges three kinds of words with the trigger system on
``clk_core``: hit words on 16 streams at the west edge, candidate words on
two lanes at the north edge and track words on four lanes at the east edge.
Registers are reached over a byte-wide ring on ``clk_ring`` at the south
edge. Every port is registered next to its pin. The eight sector engines
are hardened partitions with their own pins, which the engine testbench
drives directly. The function behind the pins is given in *Ilion-RM
Specification*.

2 Top Ports
===========

The ports of ``ilion_rm`` are listed below. Input and output budgets are the
external delays in the ``func`` mode, measured from the clock at the port
registers. In the ``shift`` mode every port is budgeted at 40% of the 10 ns
scan period. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load
5 fF.

===================  ====  =====  =====  ==============  =====================
Port                 Dir   Width  Edge   Clock           Budget (``func``)
===================  ====  =====  =====  ==============  =====================
``clk_core``         in    1      south                  1,040 ps period
``clk_ring``         in    1      south                  20 ns period
``rst_core_n``       in    1      south  asynchronous    low >= 100 ns
``rst_ring_n``       in    1      south  asynchronous    low >= 100 ns
``hit_valid``        in    16     west   ``clk_core``    input 420 ps
``hit_data``         in    512    west   ``clk_core``    input 420 ps
``hit_bcr``          in    1      west   ``clk_core``    input 420 ps
``cand_valid``       in    2      north  ``clk_core``    input 520 ps
``cand_data``        in    128    north  ``clk_core``    input 520 ps
``trk_valid``        out   4      east   ``clk_core``    output 470 ps
``trk_data``         out   256    east   ``clk_core``    output 470 ps
``ring_in_valid``    in    1      south  ``clk_ring``    input 8 ns (40%)
``ring_in_sof``      in    1      south  ``clk_ring``    input 8 ns (40%)
``ring_in_data``     in    8      south  ``clk_ring``    input 8 ns (40%)
``ring_out_valid``   out   1      south  ``clk_ring``    output 8 ns (40%)
``ring_out_sof``     out   1      south  ``clk_ring``    output 8 ns (40%)
``ring_out_data``    out   8      south  ``clk_ring``    output 8 ns (40%)
``scan_en``          in    1      south  both            4 ns in ``shift``
``scan_mode``        in    1      south  static          low in ``func``
``scan_in``          in    37     south  see section 3   4 ns in ``shift``
``scan_out``         out   37     south  see section 3   4 ns in ``shift``
===================  ====  =====  =====  ==============  =====================

Stream *i* (0 to 15) uses ``hit_valid[i]`` and ``hit_data[32i+31:32i]``.
Candidate lane *n* (0, 1) uses ``cand_valid[n]`` and ``cand_data[64n+63:64n]``,
and track lane *n* (0 to 3) uses ``trk_valid[n]`` and
``trk_data[64n+63:64n]``.

3 Scan Chains
=============

The 37 chains are numbered as below. Chains 0 to 4 belong to the top, and
chain 5 + 4 *s* + *i* is chain *i* of engine *s*.

==============  ===================  ==============
Chain           Location             Clock
==============  ===================  ==============
0 to 3          top                  ``clk_core``
4               top                  ``clk_ring``
5 to 36         engine 0 to 7        ``clk_core``
==============  ===================  ==============

4 Crossing Count and Tag Extension
==================================

4.1 Count
---------

The top keeps a phase counter (0 to 23) and ``bx_count`` (0 to 3563), both on
``clk_core``. ``bx_count`` increments when the phase wraps from 23 to 0, and
wraps from 3563 to 0. ``hit_bcr`` is registered with the hit streams. In the
cycle after the registered ``hit_bcr`` is high, the phase and ``bx_count`` are
both 0, also when the phase would otherwise have wrapped in that cycle. After
a core reset both are 0. The top sends ``bx_count`` to every engine, and each
engine uses its own registered copy.

4.2 Extension Rule
------------------

Hits and candidates carry a 7-bit tag *t*, the low 7 bits of the front end's
crossing number. The hit writer (for hits) and the candidate input register
(for candidates) extend it against the count *C*, the ``bx_count`` at the
engine pins in the transfer cycle of the hit or candidate, with one rule:

1. *a* = (*C*\ [6:0] - *t*) mod 128.
2. When *a* <= *C*, the crossing is *X* = *C* - *a*.
3. Otherwise the crossing lies in the previous orbit, and *X* = 3456 + *t* for
   *t* <= 107, else *X* = 3328 + *t*.

*X* is the youngest crossing at or before *C*, counted back across the orbit
boundary, whose number modulo 128 equals *t*. The rule is exact for ages of 0
to 107 crossings, because an orbit of 3,564 crossings leaves a remainder of
108 modulo 128.

The age of a stored hit against a candidate is *X_c* - *X_h*, plus 3,564
when negative. A hit matches when its age is at most ``cfg_window``, so a
field value *w* gives a window of *w* + 1 crossings (ages 0 to *w*, at most 32
crossings).

4.3 Worked Example
------------------

The example below crosses the orbit boundary. The engine's count is *C* = 12.

===============  =====  =========================  ========  =======  =======
Word             *t*    *a*                        *X*       Age      Match
===============  =====  =========================  ========  =======  =======
Candidate        12     0                          12
Hit A            105    (12 - 105) mod 128 = 35    3561      15       yes
Hit B            100    (12 - 100) mod 128 = 40    3556      20       no
Hit C            5      7                          5         7        yes
===============  =====  =========================  ========  =======  =======

The window is the default (``CFG_WINDOW`` = 15, ages 0 to 15). For hit A, *a*
= 35 exceeds *C*, so *X* = 3456 + 105 = 3561, and the age is 12 - 3561 +
3564 = 15. A plain 7-bit difference would have given 35 for hit A, wrong by
the 20 crossings that the orbit leaves out. Inside an orbit the rule reduces
to the plain difference: at *C* = 1000 a tag of 100 gives *a* = 4 and *X* =
996.

5 Word Formats
==============

5.1 Stream Hit Word
-------------------

A stream hit word on ``hit_data`` has the fields below.

=======  ===================================================
Bits     Field
=======  ===================================================
31:29    Sector (0 to 7)
28:26    Bank (0 to 5, 6 and 7 invalid)
25:24    Layer in bank (0 to 3)
23:18    Tube (0 to 63)
17:7     Drift radius, 11 bits, units of tube pitch / 4096
6:0      Tag, low 7 bits of the front end's crossing number
=======  ===================================================

5.2 Lane Hit Word
-----------------

The engine's lane *n* (0, 1) carries ``hit_data[32n+31:32n]``. The lane word
is the stream word with bits 31:29 driven to 0 by the router, so 29 bits are
used. The engine ignores bits 31:29.

5.3 Bank Word
-------------

A bank word is stored at address ``{layer in bank, tube}`` of its bank, with
the fields below. A swept or scrubbed word is all 0.

=======  ===================================================
Bits     Field
=======  ===================================================
31       Valid
30:19    Extended crossing (12 bits, 0 to 3563)
18:17    Layer in bank
16:11    Tube
10:0     Drift radius
=======  ===================================================

5.4 Candidate Word
------------------

A candidate word on the top's lane *n* or the engine's slot *s*
(``cand_data[64s+63:64s]``) has the fields below. The engine ignores the
sector and the reserved bits.

=======  ===================================================
Bits     Field
=======  ===================================================
63:61    Sector
60:54    Tag (7-bit crossing)
53:47    Candidate id, copied to the track
46:37    ``pos``, road position at layer 0, unsigned, units of *q*
         = tube pitch / 16
36:29    ``slope``, signed two's complement, *q* per layer
28:0     Reserved
=======  ===================================================

5.5 Track Word
--------------

A track word on the engine's ``trk_data[64s+63:64s]`` for slot *s*, and on
the top's track lanes, has the fields below. The engine drives the sector
field to 0, and the top fills in the sector number.

=======  ===================================================
Bits     Field
=======  ===================================================
63:61    Sector
60       Slot
59:48    Candidate crossing, extended (12 bits)
47:34    Sagitta, signed 14 bits, units of bin / 16
33:28    Peak height (votes)
27:24    Peak angle row *k*
23:19    Peak bin *b*
18:14    Owned hit count (0 to 24)
13:10    Shared hits awarded to this slot (0 to 12)
9        Shared overflow, the pair had more than 12 shared hits
8        Station missing, some station has no owned hit
7        Fit valid, peak height >= ``cfg_min_votes``
6:0      Candidate id
=======  ===================================================

6 Sector Engine Ports
=====================

The ports of ``sector_engine`` are listed below, all on the south edge and on
``clk_core``. Every input is registered inside the engine and every output
comes from a register. The partition's budget gives 60% of the period to the
top, so inputs arrive 624 ps after the clock and outputs must be valid 624 ps
before the next edge. The same 60% of the 10 ns period applies in ``shift``.

==========================  ====  =====  =====================================
Port                        Dir   Width  Function
==========================  ====  =====  =====================================
``clk_core``                in    1      Gated at the top per sector
``rst_core``                in    1      Synchronous, active high
``hit_valid``               in    2      Lane *n* valid
``hit_data``                in    64     Lane words
``cand_valid``              in    2      Bit *s*: slot *s* candidate
``cand_data``               in    128    Slot words
``cand_ready``              out   1      A pair may be transferred
``trk_valid``               out   2      Bit *s*: slot *s* track, one cycle
``trk_data``                out   128    Slot track words
``bx_count``                in    12     Crossing count
``cfg_window``              in    5      Window field
``cfg_radius_max``          in    11     Radius limit
``cfg_min_votes``           in    6      Peak height for fit valid
``scrub_req``               in    1      One-cycle pulse, start a scrub pass
``sts_hit_drop``            out   2      Pulse per dropped hit of lane *n*
``sts_pair_done``           out   1      Pulse with ``trk_valid``
``sts_shared_overflow``     out   1      Pulse with ``trk_valid`` when the
                                         pair had more than 12 shared hits
``busy``                    out   1      Engine holds work
``hit_ready``               out   1      Reset sweep done
``scan_en``, ``scan_mode``  in    1, 1   Scan controls
``scan_in``, ``scan_out``   in,   4, 4   Chains 0 to 3
                            out
==========================  ====  =====  =====================================

7 Transfers
===========

7.1 Hit Streams
---------------

A hit is transferred on stream *i* in every cycle in which ``hit_valid[i]``
is high. The streams have no back-pressure. A hit is counted and dropped in
one of three places:

* at the top, when its stream queue (4 entries) is full, in
  ``CNT_STREAM_DROP``,
* at the top, when it reaches the head of its stream queue while the
  sector's ``hit_ready`` is low, in ``CNT_SWEEP_DROP``,
* in the engine, when it names bank 6 or 7 or finds its bank queue full, in
  ``CNT_BANK_DROP`` through ``sts_hit_drop``.

7.2 Engine Hit Lanes
--------------------

A lane hit is transferred in every cycle in which ``hit_valid[n]`` is high
and ``hit_ready`` is high. No hit may be sent while ``hit_ready`` is low. The
engine does not check this: a hit sent during the reset sweep is queued and
written when the sweep ends. Each dropped lane hit gives one pulse
on ``sts_hit_drop[n]``. No hit is dropped while each bank receives at most 8
hits in any 16 consecutive cycles and at most one per cycle (*Ilion-RM
Specification*, section 2.12).

7.3 Candidates
--------------

Up to two candidate words are transferred in a cycle, one on each lane with
``cand_valid[n]`` high. They enter the queue of their sector (4 entries) in
lane order. A candidate that finds its queue full is dropped and counted in
``CNT_CAND_DROP``.

The head candidate of a queue pairs with the first later candidate in the
same queue with the same 7-bit tag, and both leave the queue, which closes
up. The head becomes slot 0 and its partner slot 1. A head that has waited 24
cycles with no partner is sent alone, counted from the first cycle in which it
is head of its queue. The pairing is decided when the pair is
sent, so a partner that is in the queue at that time is always taken.

7.4 Engine Pair Handshake
-------------------------

A pair is transferred in a cycle in which ``cand_valid[0]`` and
``cand_ready`` are both high at the engine pins. ``cand_valid[1]`` then tells
whether slot 1 holds a candidate, and ``cand_valid[1]`` without
``cand_valid[0]`` is ignored. The engine samples the ``cfg_*`` pins in the
transfer cycle.

``cand_ready`` is high only when a pair that arrives in that cycle or later
starts its read phase without waiting. ``cand_ready`` is registered and does
not fall until 2 cycles after a transfer, so the sender must leave at least
4 cycles from one transfer to the next (the round trip). ``cand_ready`` is
low during ``rst_core`` and the reset sweep.

Each pair gives exactly one cycle with ``trk_valid`` = 2'b11, or 2'b01 for a
lone candidate, together with a ``sts_pair_done`` pulse and, for a pair with
more than 12 shared hits, a ``sts_shared_overflow`` pulse. Tracks leave in
the order in which the pairs were transferred, at most 80 cycles after the
transfer.

7.5 Busy and Hit Ready
----------------------

``busy`` is high while the engine holds any work (*Ilion-RM Specification*,
section 2.14), and for at least 2 cycles after. It is low from the fourth
cycle after the last cycle in which the engine holds work (for example the
last ``trk_valid`` cycle). It is high during
``rst_core`` and the reset sweep. ``hit_ready`` rises when the sweep ends
and stays high until the next ``rst_core``. A hit or pair that is at the pins
in a cycle in which ``hit_ready`` or ``cand_ready`` is high is taken.

7.6 Tracks at the Top
---------------------

The top collects the tracks of each crossing period (phases 0 to 23). A
track belongs to the period in which it enters the top's input register, so
a track at the engine pins in cycle *c* belongs to the period of cycle
*c* + 1. A pair whose candidates are at the top pins in cycle *t* reaches an
awake, ready engine with no hold-off in cycle *t* + 3. The collection holds
one entry for each engine and slot, 16 in all. A pair that finds its
engine's entries held, by an earlier pair of the same period or by a period
waiting for the sort bank after a restart, is dropped and counted in
``CNT_TRACK_DROP``. Two track outputs of one engine are at least 27 cycles
apart, so an engine delivers at most one pair per period, and under any
pattern of restarts its entries move before its next pair arrives. No track
is dropped in operation.

At the end of the period the tracks are sorted by \|sagitta\|, smallest
first, ties by sector and then slot. They leave during the next period, 4 per
cycle in consecutive cycles from phase 19 (phases 19 to 22 for 16 tracks).
Lanes are filled from lane 0, and word 0 of the first cycle is the smallest.
The top fills in bits 63:61 with the sector number. A period with no track
gives no output cycle.

A restart of the count by ``hit_bcr`` (4.1) ends the period in progress with
the cycle in which the registered ``hit_bcr`` is high, so a period can be
shorter than 24 cycles.

The tracks of a period move to the sort bank in the cycle in which the
period ends. When the bank still holds the burst before them, they wait and
move two cycles after that burst's first output cycle, together with every
later period that has ended by then, and periods that move together leave as
one sorted burst. A burst is ranked in the 7 cycles after its move. Its
first output cycle is the cycle after *C*. *C* is the first cycle, at least
7 cycles after the move, that is at phase 18 to 23 or that comes any number
of cycles after a restart registered later than the move. Once started, a
burst runs its consecutive cycles across any restart. So, with no further
restart, the tracks of a period cut by a restart leave from phase 19 of the
restarted count, and a burst that a restart finds waiting in the bank leaves
from phase 1 of the restarted count, or 8 cycles after its move when that is
later.


8 Register Ring
===============

8.1 Frame
---------

A frame is 6 bytes on 6 consecutive ``clk_ring`` cycles with ``valid`` high,
and ``sof`` high on byte 0 only. The bytes are listed below.

======  ========================================================
Byte    Content
======  ========================================================
0       op (bits 7:4) and hop (bits 3:0)
1       Register address
2 to 5  Data, least significant byte first
======  ========================================================

The op codes are given below. Any other op is forwarded unchanged.

======  ========================================================
op      Frame
======  ========================================================
0x1     Read request
0x2     Write request
0x9     Read response
0xA     Write response
0xF     Error response
======  ========================================================

8.2 Node Behaviour
------------------

A request with a hop count other than 0 is forwarded with the hop count
decreased by 1. A request with hop 0 is taken by this node and answered with
a response frame with hop 0 and the same address. The response carries the
read value, the written value as sent, or 0 for an error. Responses and other
ops are forwarded unchanged. Forwarding delays every byte by 1 ring cycle.

The response waits until no forwarded frame is in progress, and begins at
most 8 ring cycles after the last byte of its request otherwise. A frame that
arrives while the node emits its response or holds a request is dropped and
sets ``STATUS.COLLISION``. A truncated frame (``sof`` inside a frame, or
``valid`` low inside a frame) is never taken or answered. Bytes of a
truncated frame that were already forwarded stay forwarded, and the next node
drops the rest. An error response is sent for an unknown address, a write to
a read-only register, and a core-register request while the core domain is
in reset.

8.3 Registers
-------------

The register map is given below. Unused bits read 0 and are ignored on a
write.

=======  ========================  ===============  ======  ===========  ==============
Addr     Name                      Access           Domain  Reset        Function
=======  ========================  ===============  ======  ===========  ==============
0x00     ``ID``                    RO               ring    0x494C524D   Identification
0x01     ``STATUS``                see below        ring    0x0          Ring status
0x10     ``CFG_WINDOW``            RW [4:0]         core    15           Window =
                                                                         value + 1
0x11     ``CFG_RADIUS_MAX``        RW [10:0]        core    2047         Radius limit
0x12     ``CFG_MIN_VOTES``         RW [5:0]         core    8            Fit valid
                                                                         threshold
0x20     ``BX_COUNT``              RO [11:0]        core    0            Crossing count
0x21     ``CNT_STREAM_DROP``       RO [15:0]        core    0            Stream queue
                                                                         full
0x22     ``CNT_SWEEP_DROP``        RO [15:0]        core    0            Hit during
                                                                         sweep
0x23     ``CNT_BANK_DROP``         RO [15:0]        core    0            Sum of
                                                                         ``sts_hit_drop``
0x24     ``CNT_CAND_DROP``         RO [15:0]        core    0            Candidate
                                                                         queue full
0x25     ``CNT_TRACK_DROP``        RO [15:0]        core    0            Tracks of a
                                                                         pair dropped
                                                                         at the sorter
                                                                         (7.6), one
                                                                         count per
                                                                         track (2 for
                                                                         a pair)
0x26     ``CNT_PAIRS``             RO [15:0]        core    0            Sum of
                                                                         ``sts_pair_done``
0x27     ``CNT_SHARED_OVERFLOW``   RO [15:0]        core    0            Sum of
                                                                         ``sts_shared_overflow``
=======  ========================  ===============  ======  ===========  ==============

The bits of ``STATUS`` are given below. A write of 1 to a W1C bit clears it,
and a write to the RO bit is ignored. A W1C write is applied in the ring
cycle after the last byte of its request, and a bit set in that cycle or
later stays set.

=====  ================  ======  ================================================
Bit    Name              Access  Meaning
=====  ================  ======  ================================================
0      ``RELOAD``        W1C     Set by every core reset seen on the ring side
1      ``COLLISION``     W1C     A frame was dropped for a collision
2      ``CORE_RESET``    RO      Ring side's synchronized copy of the core reset
=====  ================  ======  ================================================

8.4 Counters
------------

Every counter is 16 bits wide, wraps, and adds every event of a cycle, so two
drops in one cycle add 2. A lone candidate counts as one pair. Counters are
cleared only by a core reset. A read returns the value before the increments
of the cycle in which the core side does the access, and no increment is
lost.

8.5 Core Register Handshake
---------------------------

Core-domain registers are reached by a four-phase handshake. The ring side
holds address, write flag and data and raises ``req``. The core side
synchronizes ``req`` with 2 flops, does the access once on its rising edge,
holds the read data and raises ``ack``. The ring side synchronizes ``ack``,
takes the data and lowers ``req``, and the core side lowers ``ack`` after it
sees ``req`` low. The only copy of the configuration is in the core domain,
so a read always returns the value in use.

A core reset during an open handshake ends it with an error response. A ring
reset during an open handshake sends no response, and a write that was
already raised is either done in full or not at all. The ring master must
then read back.

9 Conflicts and Ordering
========================

9.1 Outcomes
------------

Wherever two requests can meet on one address or resource, the outcome is
given below.

===============================================  ==================================================
Case                                             Outcome
===============================================  ==================================================
Hit write and pair read on one bank port         Read served, write waits in its queue
Two slots, different words, one bank             Conflict rule: base slot 0, ECO the slot with
                                                 more reads left in its road, ties slot 0. The
                                                 other slot takes its second choice
Both slots on one address (shared)               Read once, given to both slots in one cycle
Equal residuals in an award                      Slot 0 wins
Equal bin counts for the peak                    Lowest index *k* x 32 + *b*
Hits of several streams for one sector lane      Round-robin, starting after the last granted
                                                 stream. Order kept within a stream, free
                                                 across streams
Two candidates for one sector queue in a cycle   Lane 0 first. With one free entry, lane 1 is
                                                 dropped
Candidates of several crossings in one queue     Only equal 7-bit tags pair, head first
Equal \|sagitta\| in one period                  Sector, then slot
Ring read and counter increment in one cycle     Value before the increment
Configuration write under load                   Each pair uses the configuration at its
                                                 transfer, never a mix
Scrub invalidation and hit write, one address    Invalidation cancelled when the hit write was
                                                 granted after the scrub read
Two lane hits to one bank in one cycle           Both queued, lane 0 first. With one free entry,
                                                 lane 1 is dropped
Hit for a tube already stored or queued          Last write wins, in queue order, no drop counted
Scrub request during a pass or the sweep         Ignored
BCR and phase wrap in one cycle                  Count restarts at 0
===============================================  ==================================================

9.2 Configuration Under Load
----------------------------

A pair transferred to an engine after the write response has left the top
uses the new value. A pair transferred while the write is under way uses
either the old or the new value, but the same for all fields it samples. The
testbench can tell the two apart only from the pair's tracks, so it must
accept both for that window.

9.3 Visibility of a Hit
-----------------------

A hit is seen by a pair when its bank write comes before the pair's read of
its address. A hit is in its bank at most 40 cycles after it was at the
engine pins, provided its bank stays within the no-drop rate (*Ilion-RM
Specification*, section 2.12). A hit that arrives at the engine pins at
least 40 cycles before the pair's transfer is therefore seen, unless it is
replaced. At the top pins, the same holds for a hit that enters at least 96
cycles before the candidate, with no stream queue full. For later hits the
outcome is free, and a testbench must accept both.

10 Resets
=========

10.1 Reset Inputs
-----------------

``rst_core_n`` and ``rst_ring_n`` assert asynchronously, are active low, and
must stay low for at least 100 ns with both clocks running. Each domain can
be reset alone or both together. Edges are counted in the domain's own
clock, edge 1 being the first rising edge after the input changes, or one
edge later when the change falls inside the setup and hold window of edge 1.

The reset takes effect at edge 3 after the fall, and the domain's logic is
cleared at edge 4. A hit, candidate or frame taken at edges 1 to 3 is
discarded by that clearing, and from edge 4 on no port behind the domain
takes a transfer. Hits and candidates are then ignored and not counted, and
``trk_valid`` and ``ring_out_valid`` are low. After the rise the logic is in
reset up to edge 5, and a hit, candidate or frame present at the pins at
edge 6 or later is taken.

10.2 Core Reset Alone
---------------------

The configuration returns to its defaults, the counters, phase and
``bx_count`` to 0, and the router, dispatcher and sorter are emptied. Every
engine is reset and then sweeps its banks for 256 cycles, during which its
hits are dropped and counted in ``CNT_SWEEP_DROP`` and its candidates wait.
Core-register requests get an error response while the ring side sees the
core in reset, an open handshake ends with an error response, and
``STATUS.RELOAD`` is set. The ring node keeps forwarding frames.

10.3 Ring Reset Alone
---------------------

The ring node and ``STATUS`` are cleared, and a frame in progress is
dropped. The configuration, the counters and the engines are untouched, and
hit, candidate and track traffic goes on.

10.4 Both Together
------------------

Both domains return to their reset state. ``STATUS.RELOAD`` reads 1 once
both domains have left reset, whatever the order of release, because the
core side holds a reload notice from every core reset until a ring side out
of reset has taken it. The core side keeps the notice while its own
synchronizer of ``rst_ring_n`` shows the ring in reset.

10.5 Engine Reset
-----------------

``rst_core`` at the engine is synchronous and must be high for at least 4
cycles. The engine registers it once more inside. ``cand_ready`` and
``hit_ready`` fall at the first edge at which ``rst_core`` is high, and from
the next edge the other outputs are low except ``busy``, which is high. The
sweep starts when the internal reset falls, and ``hit_ready`` and
``cand_ready`` rise together at the 257th edge after the first edge at
which ``rst_core`` is low.
