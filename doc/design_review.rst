======================
Ilion-RM Design Review
======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. A second review of the changed plan added six cases, numbered S1
to S6. The table gives each failing case, its severity, the fix now in the
specification, and the test or run that covers it.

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
     - Engine testbench, run scrub. Top testbench, run gating.
   * - R2
     - A bank word with bank number needs 34 bits on a 32-bit lane.
     - Moderate
     - The lane carries the 7-bit tag (29 bits used), and the hit writer
       extends it.
     - Engine testbench, run workload.
   * - R3
     - ``busy`` falls with the last track. The gate closes and
       ``trk_valid`` stays high, so the top takes the track again in every
       cycle.
     - Serious
     - ``busy`` covers the output registers and status pulses, and the gate
       closes after 2 cycles of low enable.
     - Top testbench, run gating.
   * - R4
     - A lone candidate queued ahead of a close pair is paired by arrival
       with the first half of that pair, so the shared hits are never
       awarded.
     - Serious
     - Only candidates of one sector and one tag pair. The head waits 24
       cycles, then runs alone.
     - Top testbench, run dispatcher.
   * - R5
     - Under load ``busy`` never falls, so a configuration change waiting
       for idle never applies. After a ring reset a readback shows defaults
       that are not in use.
     - Moderate
     - Each pair samples ``cfg_*`` at its transfer. The only copy lives in
       the core domain, and a core reset sets ``STATUS.RELOAD``.
     - Engine testbench, run config. Top testbench, runs ring and resets.
   * - R6
     - Slots read a shared word in different cycles, or only one filter
       accepts it. An award then withdraws votes never cast, and a bin wraps
       from 0 to 63.
     - Serious
     - Shared words are read once for both slots. A hit is shared only when
       both filters accept it. Bins saturate at 0 under an assertion.
     - Engine testbench, run review.
   * - R7
     - Hit writes that take the port during read phase push the last read
       to cycle 34 (latency 82).
     - Serious
     - Reads always go first. A hit for a full queue is dropped and counted,
       and the no-drop rate is stated.
     - Engine testbench, run latency, both revisions.
   * - R8
     - Sector-lane queues loaded from 16 streams per cycle need about 29,000
       top cells.
     - Serious
     - A queue of 4 per stream and an 8-to-1 round-robin per sector lane.
     - First synthesis cell count.
   * - R9
     - About 7,300 flops and six macros leave 0.055 um2 per logic cell in
       83 x 133 um at 52%.
     - Serious
     - The outline is set from the first synthesis (estimate 92 x 147 um,
       top 425 x 335 um).
     - First placement utilization report.
   * - R10
     - The count starts at an arbitrary crossing after reset. A candidate
       60 crossings after its hits gets a tag 128 above theirs and matches
       nothing.
     - Serious
     - ``hit_bcr`` aligns the count, and one extension rule serves hits
       and candidates.
     - Top testbench, run resets. Engine testbench, run review.
   * - S1
     - A single hit wakes a sleeping sector. In the cycle it sits in the
       engine's input register ``busy`` is still low, the gate closes, and
       the hit waits up to 1,024 crossings and gets a wrong crossing.
     - Serious
     - The gate stays open for 8 cycles after every transfer, and ``busy``
       covers the input registers.
     - Top testbench, run gating.
   * - S2
     - With banks 1, 3 and 5 holding only shared addresses, the old read
       rule takes 36 cycles (latency 84, interval about 78).
     - Serious
     - Shared addresses are read first, then the most-reads-left rule. The
       worst case is 28 cycles under both conflict rules.
     - Engine testbench, run latency, both revisions.
   * - S3
     - The top's IR check counts only the top's own cells, without the
       current of the eight engines.
     - Serious
     - None needed. At the top, sign-off counts each hardened engine's power
       from its own run unless a ``macro_mw`` is given, so the engines'
       current is in the top's IR check.
     - Top ir run (still to be run).
   * - S4
     - The limit of 12 was applied to shared tubes before any read. Valid
       shared hits beyond 12 tubes were never read.
     - Serious
     - Every shared tube is read. The limit applies to shared hits after
       both filters, and hits beyond 12 stay with both slots with the
       overflow flag.
     - Engine testbench, run review.
   * - S5
     - A hit written between a scrub's read and its invalidating write of
       the same word is erased without a drop count.
     - Serious
     - The invalidating write is cancelled when a hit write to that address
       was granted after the scrub read.
     - Engine testbench, run scrub.
   * - S6
     - An asynchronously asserted ring reset reaches some request flops and
       not others, and a corrupted write reaches the configuration.
     - Serious
     - Two plain flops follow each reset synchronizer, so assertion is
       synchronous. They are counted in the minimum reset length.
     - Top testbench, run resets.

2 Checked and Found Sound
=========================

The following were checked and needed no change: the award loop depth at 10
angle bins with incremental row maxima, the SRAM read path across the
floorplan, the north candidate path (about 90 ps of 465 ps), the pin and
channel track counts, and the split of the IR-drop limit between the levels.
