======================
Ilion-RM Design Review
======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. A second review of the changed plan added six cases, numbered S1
to S6. The table gives each failing case, its severity, the fix now in the
specification, and the testbench run that covers it. Runs are named as in
the benches, and a case without a run is marked as not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sector idles for 4,096 crossings with its clock gated, so no scrub
       runs. A stale hit then aliases into the next candidate's window.
     - Serious
     - The top sends ``bx_count`` to every engine and wakes each sector for
       a scrub pass every 1,024 crossings.
     - Engine testbench, run ``stale``. Top testbench, run ``orbit``.
   * - R2
     - A bank word with bank number needs 34 bits on a 32-bit lane.
     - Moderate
     - The lane carries the 7-bit tag (29 bits used), and the hit writer
       extends it.
     - Engine testbench, runs ``workload`` and ``crossings``.
   * - R3
     - ``busy`` falls with the last track. The gate closes and
       ``trk_valid`` stays high, so the top takes the track again in every
       cycle.
     - Serious
     - ``busy`` covers the output registers and status pulses, and the gate
       closes after 2 cycles of low enable.
     - Engine testbench, run ``stale``. Top testbench, run ``gating``.
   * - R4
     - A lone candidate queued ahead of a close pair is paired by arrival
       with the first half of that pair, so the shared hits are never
       awarded.
     - Serious
     - Only candidates of one sector and one tag pair. The head waits 24
       cycles, then runs alone.
     - Top testbench, run ``dispatch``.
   * - R5
     - Under load ``busy`` never falls, so a configuration change waiting
       for idle never applies. After a ring reset a readback shows defaults
       that are not in use.
     - Moderate
     - Each pair samples ``cfg_*`` at its transfer. The only copy lives in
       the core domain, and a core reset sets ``STATUS.RELOAD``.
     - Engine testbench, run ``config``. Top testbench, runs ``resets`` and
       ``handshake``.
   * - R6
     - Slots read a shared word in different cycles, or only one filter
       accepts it. An award then withdraws votes never cast, and a bin wraps
       from 0 to 63.
     - Serious
     - Shared words are read once for both slots. A hit is shared only when
       both filters accept it. Bins saturate at 0 under an assertion.
     - Engine testbench, runs ``worst`` and ``crossings``.
   * - R7
     - Hit writes that take the port during read phase push the last read
       to cycle 34 (latency 82).
     - Serious
     - Reads always go first. A hit for a full queue is dropped and counted,
       and the no-drop rate is stated.
     - Engine testbench, runs ``bank_rate`` and ``queue_full``, in both
       revisions.
   * - R8
     - Sector-lane queues loaded from 16 streams per cycle need about 29,000
       top cells.
     - Serious
     - A queue of 4 per stream and an 8-to-1 round-robin per sector lane.
     - Run r04: the router has 13,593 cells, but the top as a whole is still
       over its estimate (*Ilion-RM Specification*, section 8).
   * - R9
     - About 7,300 flops and six macros leave 0.055 um2 per logic cell in
       83 x 133 um at 52%.
     - Serious
     - The outline is set from the first synthesis, in the engine's flow
       configuration.
     - Not covered yet (no placement run).
   * - R10
     - The count starts at an arbitrary crossing after reset. A candidate
       60 crossings after its hits gets a tag 128 above theirs and matches
       nothing.
     - Serious
     - ``hit_bcr`` aligns the count, and one extension rule serves hits
       and candidates.
     - Engine testbench, run ``crossings``. Top testbench, run ``bcr``.
   * - S1
     - A single hit wakes a sleeping sector. In the cycle it sits in the
       engine's input register ``busy`` is still low, the gate closes, and
       the hit waits up to 1,024 crossings and gets a wrong crossing.
     - Serious
     - The gate stays open for 8 cycles after every transfer, and ``busy``
       covers the input registers.
     - Top testbench, run ``gating``.
   * - S2
     - With banks 1, 3 and 5 holding only shared addresses, the old read
       rule takes 36 cycles (latency 84, interval about 78).
     - Serious
     - Shared addresses are read first, then the most-reads-left rule. The
       worst case is 28 cycles under both conflict rules.
     - Engine testbench, run ``worst``, base rule. ECO revision's engine
       testbench, run ``conflict``: the S2 pattern reads in 24 cycles and
       its longest pair reads in 28 cycles (latency 77).
   * - S3
     - The top's IR check counts only the top's own cells, without the
       current of the eight engines.
     - Serious
     - None needed. At the top, sign-off counts each hardened engine's power
       from its own run unless a ``macro_mw`` is given, so the engines'
       current is in the top's IR check.
     - Not covered yet (the top's IR run).
   * - S4
     - The limit of 12 was applied to shared tubes before any read. Valid
       shared hits beyond 12 tubes were never read.
     - Serious
     - Every shared tube is read. The limit applies to shared hits after
       both filters, and hits beyond 12 stay with both slots with the
       overflow flag.
     - Engine testbench, run ``worst``.
   * - S5
     - A hit written between a scrub's read and its invalidating write of
       the same word is erased without a drop count.
     - Serious
     - The invalidating write is cancelled when a hit write to that address
       was granted after the scrub read.
     - Engine testbench, run ``scrub_race``.
   * - S6
     - An asynchronously asserted ring reset reaches some request flops and
       not others, and a corrupted write reaches the configuration.
     - Serious
     - Two plain flops follow each reset synchronizer, so assertion is
       synchronous. They are counted in the minimum reset length.
     - Top testbench, run ``handshake``.

2 Review of the Changed Plan
============================

A third review read only the requirements and the list of changes to the
plan. Its seven cases are given below with their disposition. Each case is
wrong for this design, already handled, or accepted with the change named.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Case raised
     - Severity
     - Disposition
     - Covered by
   * - C1
     - At 8 hits per 16 cycles a bank of 256 entries holds only 21
       crossings of hits, less than the window needs.
     - Serious
     - Wrong for this design. A bank is not a FIFO. Each word belongs to one
       tube and is replaced by the next hit of that tube (*Ilion-RM
       Interface*, section 9.1).
     - Top testbench, run ``router``.
   * - C2
     - Hits at full rate right after reset overflow the write queues during
       the 256-cycle sweep.
     - Serious
     - Already handled. The top drops and counts a sector's hits while its
       ``hit_ready`` is low, and ``busy`` covers the sweep.
     - Engine testbench, run ``reset``. Top testbench, runs ``router`` and
       ``resets``.
   * - C3
     - A pair is sent to a gated engine one cycle after its gate enable
       rises.
     - Serious
     - Already handled. The dispatcher sends only while the sector is awake,
       with the enable high for at least 2 cycles.
     - Top testbench, run ``gating``.
   * - C4
     - The two plain flops delay the reset by 2 to 3 edges, and a transfer
       taken in that time is cleared.
     - Moderate
     - Accepted. The specification now states that the reset takes effect
       at edge 3 after the fall, that a transfer taken before the clearing
       at edge 4 is discarded, and that no port takes a transfer from edge 4
       on (section 5.1).
     - Top testbench, run ``resets``.
   * - C5
     - The running peak is wrong after an award withdraws votes.
     - Moderate
     - Already handled. Award steps 2 and 3 recompute the loser's row maxima
       over all bins and the maximum over the rows. The running peak is used
       only while votes come in.
     - Engine testbench, run ``worst``.
   * - C6
     - The stored 7-bit tag is too short to tell crossings apart.
     - Minor
     - Already handled. The bank stores the 12-bit extended crossing.
     - Engine testbench, runs ``crossings`` and ``stale``.
   * - C7
     - With the round trip of ``cand_ready`` the pair interval is 69
       cycles, not 66.
     - Minor
     - Accepted. The specification gives 67 cycles at the engine and 69 at
       the top as the worst case, against the limit of 72 (section 2.11).
     - Mean intervals from the ``workload`` runs of both benches. The
       69-cycle case is not covered yet.

A fourth review read only the requirements and one change to the ECO: the
bank arbiter compares the registered read counts and has no flop, because
a flop loaded from the next counts missed setup by 97 ps at SS in a trial on
the routed engine (run r16). Its seven cases are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Case raised
     - Severity
     - Disposition
     - Covered by
   * - E1
     - Every road loads its count with 24, so a road of 10 hits and one of
       20 tie, and slot 0 is served.
     - Serious
     - Wrong for this design. A road always reads exactly one word per
       layer, 24 in all, whether the word holds a hit or not, so the reads
       left are the hits left to read (specification, sections 2.3 and
       2.4).
     - ECO engine testbench, run ``conflict``.
   * - E2
     - Under the base rule slot 0 never loses, so synthesis removes its
       second-choice logic and the ECO must add it.
     - Serious
     - Wrong for this design. Synthesis keeps the hierarchy, so the base
       arbiter's ``grant[0] = want[0]`` is not propagated into the
       scheduler, and slot 0's second-choice logic is in the routed base.
       The ECO netlist is proved equivalent to the patched RTL.
     - Sign-off equiv of the ECO revision (trial on r15 passed).
   * - E3
     - The new grant gates lengthen the want path, and the slack of the
       count registers is not shown.
     - Moderate
     - Accepted. The ECO stage gives the new gates SLVT and swaps Vt on
       failing paths. The sign-off slack of the ECO revision is the figure.
     - Sign-off slack of the ECO revision.
   * - E4
     - A shared read that counts against one slot only leaves the counts
       unequal after the shared phase.
     - Minor
     - Already handled. A shared read issues for both slots and decrements
       both counts, and the arbiters are not used in the shared phase.
     - Engine testbench, runs ``worst`` and ``conflict``.
   * - E5
     - The routed database is filled, so locked legalization finds no free
       site.
     - Minor
     - Already handled. The stage removes the fillers first and fills again
       after the route.
     - The ECO stage's log.
   * - E6
     - There is no old grant gate for slot 0, since ``grant[0]`` is the
       ``want[0]`` net.
     - Minor
     - Already handled. The stage gives that bit a net of its own and moves
       its loads, found from the netlist.
     - The ECO stage's log.
   * - E7
     - Under the new rule slot 0 may finish its reads after 36 cycles.
     - Minor
     - Wrong for this design. Shared reads go first with both slots in
       step, and an exhaustive search over all shared subsets gives at most
       28 read cycles under both rules (case S2).
     - ECO engine testbench, run ``conflict`` (longest read phase 28
       cycles).

A fifth review read the requirements and the changes to the documents and
the RTL of the top for a restart of the count by ``hit_bcr`` in mid-period
and for overlapping resets. The changes are the track sorter's period end
at a restart, its one-cycle rank and waiting collection, and the core's
own synchronizer of ``rst_ring_n`` for the reload notice. The review worked
each restart phase, pairs of restarts 1 to 8 cycles apart, random restarts
with legal and illegal track spacing, and both reset orders with offsets
from -260 to +103 ns in a simulation of the changed units. No track was
lost or sent twice, and ``RELOAD`` read 1 for every overlap. Its seven
cases are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Case raised
     - Severity
     - Disposition
     - Covered by
   * - T1
     - The first text of the merge rule did not match the sorter. The sort
       bank is held until the cycle after a burst's second output cycle,
       however short the burst, and a second restart 3 or 4 cycles after
       the first merged two periods that the text sent apart.
     - Document
     - Accepted. *Ilion-RM Interface*, section 7.6, states when the bank
       frees and that periods which wait for it together leave as one
       burst.
     - Top testbench, run ``restart`` (two restarts 2 to 6 cycles apart).
   * - T2
     - With the registered ``hit_bcr`` at phase 18 the burst has already
       started and leaves at phases 0 to 3 of the restarted count, not
       from phase 1.
     - Minor
     - Accepted. Section 7.6 states that a burst, once started, runs its
       cycles across any restart, and gives the start of a burst that has
       not started.
     - Top testbench, run ``restart``.
   * - T3
     - A pair that arrives while its engine's entries wait for the sort
       bank after a restart is dropped, although it is the first pair of
       its period.
     - Minor
     - Accepted. The case needs pairs of one engine closer than the 27
       cycles that an engine allows. Section 7.6 and the
       ``CNT_TRACK_DROP`` entry name it.
     - Proof ``make prove-sorter``: no drop under any pattern of restarts
       with pairs 27 cycles apart.
   * - T4
     - "That period is shorter than 24 cycles" is wrong for a restart at
       phase 23, the aligned orbit BCR.
     - Document
     - Accepted. The text now says that a period can be shorter.
     - Top testbenches, runs ``orbit`` and ``restart``.
   * - T5
     - A ring reset that starts more than about 3 ns after the core reset
       ends clears ``STATUS.RELOAD``, so the master is not told of that
       core reset.
     - Minor
     - Accepted. This is a ring reset alone (*Ilion-RM Interface*, section
       10.3). The integration notes (section 3) now tell the master to read
       the configuration back after a ring reset.
     - Top testbench, run ``reload``.
   * - T6
     - "Keeps the notice while the pin is low" is inexact, since the core's
       copy of the pin asserts 2 edges after the fall and releases 4 after
       the rise.
     - Document
     - Accepted. Section 10.4 now refers to the core's synchronizer, as the
       specification does (section 5.2).
     - Top testbench, run ``reload``.
   * - T7
     - The scan-chain lengths in the integration notes change with the
       sorter's flops.
     - Document
     - Accepted. The integration notes (section 5) give the chains of the
       new layout, stitched at its placement (run r27).
     - Scan shift check on the new layout's final netlist, not yet run.

A sixth review read the requirements, the track sorter's RTL and the rule
of section 7.6 after the rank was spread over four cycles, four entries
per cycle, so that the band in front of the engines can route it. A
reference model of the rule was compared cycle by cycle with a simulation
of the RTL in 4,532 cases (every restart phase, two and three restarts 1 to
10 cycles apart, restarts in every cycle for up to 80 cycles, random
restarts, ties of \|sagitta\|, and resets in mid-rank and mid-burst), with
every engine sending pairs 27 to 34 cycles apart. No track was dropped or
sent twice, and no leave cycle differed. A search of the rule model's
reachable states gave an engine's entries at most 24 cycles in the
collection, against the 27 cycles between its pairs. Its two cases are
given below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Case raised
     - Severity
     - Disposition
     - Covered by
   * - U1
     - A pair in the last cycle of a period (phase 23, or the cycle of a
       restart) at the sorter's inputs is collected in the next period, so
       it leaves 24 cycles later than a track taken in that period.
     - None
     - Not a fault. The case took the sorter's inputs for the outputs of
       an input register. They are the engine's pins, and the sorter's
       collection registers are the input register of section 7.6, so a
       track at the engine pins in cycle *c* belongs to the period of
       cycle *c* + 1 as the section says. With that reading the model and
       the RTL agreed in all 4,532 cases.
     - Top testbench, run ``gating`` (tracks at the sorter in the last and
       first cycle of a period) and run ``restart``.
   * - U2
     - "Follows a restart later than the move" can be read as the cycle
       just after that restart.
     - Document
     - Accepted. Section 7.6 now says any number of cycles after it.
     - Top testbench, run ``restart``.

3 Checked and Found Sound
=========================

The following were checked and needed no change. The table gives the method
and the result of each check.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Method
     - Result
   * - Read phase length, both conflict rules
     - Exhaustive search over all 2^24 sets of shared layers
     - Worst case 28 cycles under both rules. Read phases of 24 cycles for
       8,386,946 sets, 25 for 8,388,464, 26 for 1,656, 27 for 144 and 28 for
       6.
   * - Bin range for ``ANGLE_BINS`` 6 to 10
     - Bound on *a+* and *a-*
     - *a* lies in -21 to 23 at 6 rows and in -26 to 28 at 10 rows, so both
       bins stay in 0 to 31.
   * - Tag extension
     - Exhaustive over every count and tag
     - Exact for ages 0 to 107 crossings.
   * - Write queue at the no-drop rate
     - Largest backlog over the read patterns
     - At most 8 entries, with no spare entry.
   * - ``cand_ready`` round trip
     - Cycle count
     - The hold-off of 4 cycles is needed, with no spare cycle.
   * - Sector gate for a single hit
     - Cycle count
     - The gate closes no earlier than 10 cycles after the hit is at the
       engine pins.
   * - Minimum reset length
     - Cycle count
     - 100 ns covers 5 ring periods and 96 core periods.
   * - Split of the IR-drop limit between the levels
     - Addition of the two shares
     - 0.75% and 1.75% add to the 2.5% per rail of the chip.

The following were estimated during the reviews and are not measured yet.
They are measured in the placement runs: the award loop's timing at the slow
corner (its depth at 10 angle rows with incremental row maxima), the SRAM
read path across the floorplan, the north candidate path (about 90 ps of
465 ps) and the pin and channel track counts.
