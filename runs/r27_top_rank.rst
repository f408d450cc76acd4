r27: the sorter's rank over four cycles, the mended top laid out again
=====================================================================

Run r27 replaces the track sorter's one-cycle rank of run r26, whose wires
the band in front of the engines could not route, by a rank of four
entries per cycle, and lays the top out again from synthesis in the build
folder of run r26. The engine and its views are unchanged.

Rank over four cycles
---------------------

Step *k* of the rank selects entries 4\ *k* to 4\ *k* + 3 (a select
register), compares each with all 16 entries (a compare register of 64
bits) and counts the entries ahead of it into that group's rank
registers. Each stage has a clock gate of its own. The bank is ranked 7
cycles after its load, where the one-cycle rank took 2, so a burst that a
restart finds in the bank leaves 8 cycles after its load at the earliest.
*Ilion-RM Interface*, section 7.6, now gives the leave cycle of every
burst by one rule: the first output cycle follows the first cycle at
least 7 cycles after the load that is at phase 18 to 23 or comes after a
restart later than the load. The same rule gives the case of two
restarts 2 to 4 cycles apart with a period waiting between them, whose
earlier text gave phase 1 where the sorter sends from phase 19.

A later rank means that a period can wait longer for the bank, and an
engine's entries must move before its next pair, 27 cycles after the
last. This is now proved on the RTL for every pattern of restarts
(``make prove-sorter``, abc pdr, 547 s): pairs at least 27 cycles apart
on every engine never give a drop. The proof's second task sets the
spacing to 23 cycles and must fail, and does, at step 25:

.. code-block:: text

   run_short_spacing  engine_0 (smtbmc yices) returned FAIL
                      failed assertion ... at track_sorter_drop_check.sv:53.7-53.35 step 25
                      DONE (FAIL, rc=0)
   run_proof          engine_0 (abc pdr) returned PASS    Elapsed clock time 0:09:07 (547)
                      DONE (PASS, rc=0)

The proof models the clock gates as the plain clock. The gated registers
hold track data, rank values and the step copies, and a step copy is read
only in a cycle after its gate was open, so the drop logic sees the same
values. The review of the change searched the reachable states of a
model of the rule and found an engine's entries held at most 24 cycles.

Testbench and review
--------------------

The top testbench's run ``restart`` now checks every track's leave cycle
against a model of the sort bank written from section 7.6 (period ends,
moves, the 7-cycle rank, the start rule and the four output steps), and
its burst monitor accepts a burst away from phase 19 only in a cycle in
which the model starts one. Besides the earlier cases (a restart at every
phase, with an early burst and two pairs of one engine), it now runs a
second restart 1 to 7 cycles after a move, restarts 2 to 6 cycles apart
with a period waiting for the bank between them (with and without a
third pair between the restarts), and two pairs of one engine 29 cycles
apart behind a restart at every phase. 29 cycles is the least interval
that the top's pins give, since the top sees ``cand_ready`` 2 cycles late.
All twelve runs pass on this RTL; on the RTL of commit 06f59c2, before
the restart mend, ``restart`` fails (941 mismatches: tracks sent twice,
the second pair of sector 6 dropped, ``CNT_TRACK_DROP`` at 68, and wrong
leave cycles) and ``reload`` fails as in run r26.

The sign-off command's checks on this commit's RTL (lock, design,
bench, mutants and coverage of ``ilion_rm``; lock, design and bench of
``ilion_rm_eco``) pass:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 274 s     rtl_simulation_s 12.7 (r26: 12.1)
   PASS  mutants      2 of 2 items passed, 1000 s      28 of 30, control 16 of 20
   PASS  coverage     3 of 3 items passed, 371 s       lines 99.9%, branches 98.7%
   note: survivor 109 (control): rtl/top/track_sorter.sv:283: '!restart' stuck at 1 in
         '!restart && (phase >= OUTPUT_START - 5'd1)', in the logic of u_track_sorter.late_phase

Survivor 109 was taken to a miter: the sorter and a copy with the term
stuck at 1, driven by one phase counter, one restart input and the same
arbitrary track valids, with the track data tied to zero and the clock
gates as the plain clock, under the assertion that ``trk_valid`` and
``track_drop`` agree in every cycle. abc pdr proved it in 41 minutes. The
mutant starts every burst in the same cycle as the sorter, so the data
words would follow, but the data compare was not part of the proof. The
miter is not kept in the repository.

A review of the change compared a model of the rule with the RTL cycle by
cycle in 4,532 cases and found no difference. It raised two cases, one
a misreading of the sorter's inputs and one of wording (design review,
U1 and U2).

Layout to global routing
------------------------

The top was synthesized, placed and given its tree again with the flow of
commit 8c0d137 and the new sorter:

.. code-block:: text

   sorter        one-cycle rank (r26)      four entries per cycle (r27)
   cells         16,377 (2,240.2 um2)      11,580 (1,684.6 um2)
   top logic     43,827 (5,970.8 um2)      39,009 (5,421.6 um2)
   placement     184,755 um2, 85%          184,151 um2, 84%
   wns / tns     -57.09 ps / -2.73 ns      -39.56 ps / -1.48 ns

The worst placed paths are the clock control's into the router lanes
(-39.6 ps) and an engine's track output into the sorter's collection
(-30.3 ps). The tree step and its repair inserted 7,050 hold buffers and
left the flow's setup estimate at 0. The global route converged with no
overflow after its extra iterations, where the route of run r26 had
diverged:

.. code-block:: text

   Total          7426188       1336923           18.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 871923 um
   repair after global routing: 49 slew buffers, setup -10.7 ps on 1 endpoint (scan_out[0]),
   1,226 hold buffers, hold +15.0 ps

The scan chains were stitched at this placement: 1,954 flops on each of
the four ``clk_core`` chains and 111 on the ``clk_ring`` chain (the
integration notes, section 5).

Detailed routing and final report
---------------------------------

The detailed route of the new top ended with no violation after eight
passes (24,442, 6,402, 5,434, 372, 9, 6, 6, 0) in 1 h 46 min at 12
threads, peak 18.3 GB, 778,107 um of wire. The flow's final report (flow
SDC, SS, its own extraction) reads the misses that the repair stage is
there for, of the same kind as the final report of run r22 (-31.5 ps):

.. code-block:: text

   wns max -36.18    u_hit_router/g_stream[13].g_entry[0].word[30] -> u_clock_control/g_sector[3].quiet_count[0]
   tns max -348.31
   setup violation count 38
   hold violation count 131   worst -29.33 ps, u_sector7 -> u_track_sorter/g_sector[7].collect_track[0][4]
   max slew violation count 79

The picture of the routed top in the README is of this database.

Repair stage
------------

The repair stage (14 threads, the sign-off extraction of the routed top,
repair SDC) ran as in runs r19 to r25 and needed no change:

.. code-block:: text

   before repair           worst slack max -36.18   min -43.37   60 slew pins after 19 Vt swaps
   clock ECO               port registers fast -40.7 to +57.2 ps, slow -52.3 to +55.9 ps;
                           1 far-leaf branch, 8 Vt twins, 1 balance buffer removed
   repair_design           [INFO RSZ-0038] Inserted 165 buffers in 148 nets.
   setup repair            15 buffers, 126 resized          worst slack max +10.05 (estimate)
   hold repair             [INFO RSZ-0032] Inserted 773 hold buffers.   worst slack min +8.02
   route of every wire     0 violations after 9 passes, 1 h 36 min, 780,585 um
   design area             185,282 um2, 85% utilization

The closure stage's extraction of the repaired route (sign-off
extraction, repair SDC with the engines' early derate) then read:

.. code-block:: text

   Closure before closure   worst slack max -10.71   min -42.33   tns max -63.84   9 slew
   (run r23:                worst slack max -81.89   min -18.46   tns max -138.41  5 slew)

So the new layout needs the closure stage as the earlier one did, and
its hold misses are larger. The closure stage was started on this
database and does not end before this record lands, so its Vt, slew and
hold steps, the trim stage, the ECO top, the whole sign-off of
``ilion_rm`` and ``ilion_rm_eco`` and the own checks of both revisions
have not run on the new layout. Which of the repair,
closure and trim scripts the new layout needs is therefore not known
yet, beyond the repair and closure stages.
