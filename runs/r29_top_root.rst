r29: clock root off the edge rows, port gate twin, sign-off of both revisions
=============================================================================

Run r29 takes the closed top of run r28 (the closure stage's touch pass)
through a new root stage and the trim stage again, and signs off both
revisions. The two misses of run r28 were static IR drop (2.35% on VDD
against 1.9%) and port skew (54.2 ps against 52 ps). The engine and its
views are unchanged.

Causes
------

IR drop. The tree step places the engine chains' heads, their trim
buffers and the top's delay chain at the ``clk_core`` pin, 56 BUFx12 and
BUFx2 in the first 20 rows of the 11 um channel between ``u_sector5`` and
``u_sector6``. Their 0.71 mW leaves each rail through the one VDD strap on
M7 in the channel (x 264.3 um), with two cut columns a crossing, and the
first M8 VDD strap lies at y 7.52 um. The drop along the rail at y 1.35 um
was 8.9 mV at the strap and 16.5 mV 3.5 um west of it. Away from the
cluster the worst node was an engine's pin strap (7.8 mV).

Port skew. The 16 registers over the limit were all of hit stream 13.
Their gate, ``u_hit_ingest/g_stream[13].u_data_gate``, stood in the west
strip 118 um from its driver, ``delaybuf_57_clk_core`` in the band, which
drove 22 other gates as well (94.7 fF, 118.9 ps of slew at SS). The gate's
arc took 72.6 ps at that ramp, where stream 12's took 21.4 ps.

Root stage
----------

The new stage (``flow/scripts/ilion_rm_root.tcl``, ``make root-top``)
runs between the closure and trim stages. It moves every trim and delay
buffer of the root under 7.5 um to the rows above it, one to a row, in two
columns beside the channel's VDD strap, so that a rail carries at most two
of them, and keeps each chain in rows two apart. It swaps a port gate
whose registers lie 40 ps or more after the mean to its SLVT twin. It
routes the changed nets incrementally, with the tree's non-default rules
cleared first (the finding of record r25).

Two earlier forms of the stage were run and dropped:

.. list-table::
   :header-rows: 1

   * - Form
     - Route
     - Trim stage's first read (repair SDC, sign-off extraction)
     - Cause
   * - all 56 buffers moved, stream 13's gate fed by a BUFx12 of its own
       from ``delaynet_58``
     - 115, 1, 0 violations
     - hold -43.4 ps at FF (``u_sector3/busy`` into ``busy_q[3]``)
     - the heads' nets (100 um and more) were routed again; the net of
       ``engine_clock_3_0`` fell from 31.8 to 10.7 fF and the engines'
       clock pins came up to 48 ps earlier at FF
   * - heads kept, the same feed buffer
     - 120, 1, 0 violations
     - hold -4.8 ps, 57 endpoints under 2 ps; the trim stage stopped at
       ``u_dispatcher/g_sector[4].pin_word[1][11]`` (-0.10 ps)
     - ``delaynet_57`` was routed again without the far gate, and the
       dispatcher's sector 4 pin gate came 15.6 ps later at FF (its arc
       from 67.0 to 82.6 ps)

The kept form moved 48 buffers and swapped the stream 13 gate:

.. code-block:: text

   Root before: mean 685.5 ps, 586 port registers from -51.5 to +42.0 ps
   Root gate: u_hit_ingest/g_stream\[13\].u_data_gate/u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL
   Root buffers: columns at 263.333 and 264.957 um, beside the VDD strap at 264.577 um
   Root buffers: 48 moved to 53 rows from 7.56 um
   Root after: mean 686.5 ps, 586 port registers from -51.4 to +34.3 ps
   Root nets: 49 to route
   Root nets: non-default rules cleared on 339 nets
   detailed route: 29, 0 violations, 740 s at 12 threads, peak 15.7 GB

The figures of the stage are placement estimates. The whole stage took
17 minutes.

Trim stage
----------

The trim stage now holds each engine input to 36 ps of setup through the
views. Flat timing of run r28 read the path into
``u_sector7/u_writer/lane_entry[41]`` at -5.7 ps, where the views read
+26.9 ps at ``u_sector7/hit_data[49]``. The view's fall setup arc is
5.7 ps, while the engine's own derated paths from that pin give 31.3 ps
(262.1 ps of data, 248.4 ps of clock, 17.6 ps of setup), since
``write_timing_model`` takes no derate (integration notes, section 8).
Its hold margin is 1 ps (2 ps before), since with 2 ps the second form of
the root stage left ``pin_word[1][6]`` at +1.81 ps with every cell of its
path at RVT.

.. code-block:: text

   Trim before                  worst slack max -0.30   min 1.55   1 slew violation
   Trim setup: quiet_count[1]   SDFHx1_ASAP7_75t_L -> SL, -0.30 -> 4.94 ps
   Trim setup: place14516       BUFx2_ASAP7_75t_L -> SL, u_sector7/hit_data[49] 30.07 -> 37.26 ps
   Trim slew: u_sector6/bx_count[2] 82.0 -> 76.4 ps by wire26015 BUFx6f_ASAP7_75t_L -> SL
   Trim after                   worst slack max 4.94    min 1.55   0 slew violations

A check of the IR and clocks groups on the trimmed top, before the whole
runs:

.. code-block:: text

   pass drop/VDD 1.378 % (at most 1.9), 9.65 mV at engine_clock_7_0 (261.09, 1.35)
   pass drop/VSS 1.2053 % (at most 1.9), 8.44 mV at u_sector0 (70.281, 322.353)
   pass port_skew/func/SS/clk_core 0.051706 ns (at most 0.052),
        u_hit_ingest/restart$_SDFF_PP0_/CLK at 0.6393, mean 0.691; 0 of 864 port registers over

The worst VDD node is now an engine chain's head, which stays in the edge
rows with the wire that it drives. Port skew passes by 0.3 ps, on the
early side: the root stage moved the mean 3.6 ps later, and the hit
ingest's ``restart`` register (the ``hit_bcr`` port register) is now the
farthest from it.

Flat timing
-----------

The flat timing check took its port budgets from the mean clock arrival
of every register, which flat includes the engines' own. The sign-off of
the top sees the engines as blocks. In run r28 that put the reference
12.7 ps earlier flat (628.8 against 641.5 ps), which is the whole
difference between the flat hold of -11.5 ps and the sign-off's +1.2 ps
on ``cand_data[38]``. The check now leaves the engines' registers out of
that mean each time an SDC sources the budget helper.

Sign-off and checks
-------------------

The two whole runs ran side by side at 7 cores each. The first start of
the ``ilion_rm`` run was ended by the kernel when memory ran out (both
runs' equivalence and gate-level builds beside the idle power check's
compiler); it was started again beside the ECO top's run, with the
idle power check held back and a watch that paused it while memory was
short (once, for 5 s).

.. code-block:: text

   SIGNOFF PASS ilion_rm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ilion_rm_eco (not signed off): 28 passed; open: frozen, goals;
                not applicable: antenna, rebuilt, faults, record

   slack    setup/func/SS  0.00494 ns, u_clock_control/g_sector[3].quiet_count[0]$_SDFFE_PP0P_/QN
                           to u_hit_router/g_stream[6].g_entry[2].u_entry_gate/u_icg/ENA
            hold/func/SS   0.001554 ns, cand_data[38] to u_dispatcher/g_input[0].word[9]$_DFF_P_/D
            hold/func/FF   0.000308 ns, the same path
   drc      258 rules, 0 violations (3,912 s in the ECO top's run)
   ir       drop/VDD 1.378 %, drop/VSS 1.2053 %

The ECO top's run reads the same setup, hold and IR figures, and its
frozen check again refuses a layout that equals the base top's ("frozen.start
is the final layout itself"); ``cmp`` of the two ``6_final.odb`` and
``6_final.v`` files found them equal.

The project's own checks on the r29 top:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECO revision
   * - flat-timing (setup, hold)
     - func SS +4.9, +1.6 ps; func FF +183.5, +0.3 ps; shift SS +343.9,
       +1.6 ps; shift FF +702.9, +0.3 ps
     - func SS +4.9, +1.6 ps; func FF +183.0, +0.3 ps; shift SS +343.9,
       +1.6 ps; shift FF +702.9, +0.3 ps
   * - scan-shift-top, scan-shift-engine
     - pass, 37 chains, 0 mismatches
     - pass
   * - four-state-top, four-state-engine
     - pass (1,253 core cycles)
     - pass
   * - check-utilization
     - channels 11.070 um
     - channels 11.070 um
   * - check-slvt
     - 20.16%
     - 20.29%
   * - check-ir-share
     - 0.34% + 1.38% = 1.71%
     - 0.34% + 1.38% = 1.71%
   * - idle-power
     - 4.16% (8.46 of 203.35 mW)
     - 4.16% (8.47 of 203.54 mW)

Figures before and after, all from whole sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - static IR drop, VDD
     - 2.35% (fails)
     - 1.38%
   * - port skew, func SS
     - 54.2 ps (fails)
     - 51.7 ps
   * - setup, func SS
     - +4.8 ps
     - +4.9 ps
   * - hold, FF
     - +1.8 ps
     - +0.3 ps
   * - flat timing, func SS setup and hold
     - -5.7, -11.5 ps
     - +4.9, +1.6 ps
   * - verdict, ``ilion_rm``
     - SIGNOFF FAIL (run ended before DRC)
     - SIGNOFF PASS

Not done in this run: ``make signoff`` from a clean checkout and the
release bars.
