r28: closure and trim of the new top, sign-off of both revisions
================================================================

Run r28 takes the top of run r27 (sorter's rank over four cycles, mended
reload notice) from its repair stage through the closure and trim stages,
the ECO top and the whole sign-off of ``ilion_rm`` and ``ilion_rm_eco``,
in the build folder of runs r26 and r27. The engine and its views are
unchanged.

Closure stage
-------------

The closure stage ran with the scripts and settings of runs r23 to r25
(14 threads, the touch pass at 12). Its main pass, on the sign-off
extraction of the repaired route with the repair SDC:

.. code-block:: text

   Closure before closure          worst slack max -10.71   min -42.33   tns max -63.84   9 slew
   Closure after Vt swaps          worst slack max  -2.46   (151 cells swapped by odb, every wire kept)
   Closure branch: port_branch_0 (BUFx2_ASAP7_75t_R) with 2 leaves, 13 registers, latest +117.4 ps
   Closure branch: port_branch_0 to BUFx12f_ASAP7_75t_SL, leaves to BUFx12f_ASAP7_75t_SL, latest +21.2 ps
   Closure after the port branches worst slack max  -2.46   min   5.01   0 slew
   Closure hold: 0 buffers
   Closure cells: 9 added, 151 Vt swapped, 2 removed
   route of every wire             0 violations after 8 passes, 1 h 29 min (5,362 s), peak 18.3 GB

The hold misses of the repaired top (worst -42.3 ps over the corners)
ended when the port registers' branch, 117 ps late, was resized, and no
hold buffer was needed. A probe on the same extraction read the worst
hold path at FF into the scan input of a hit ingest port register
(``u_hit_ingest/stream_valid[5]``, -14.1 ps).

The touch pass then read the extraction of that route:

.. code-block:: text

   Closure before closure          worst slack max -1.17    min 3.93    tns max -1.17   2 slew
   Closure after hold repair       worst slack max -1.17    min 6.55    0 slew
   Closure cells: 64 added (61 slew splits, 2 clock-pin buffers, 1 hold buffer), 0 Vt swapped, 0 removed

The touch pass does not repair setup, so the one endpoint at -1.2 ps
(``u_hit_router/g_stream[6].g_entry[2].u_entry_gate/u_icg/ENA``, from
``u_clock_control/g_sector[3].quiet_count[1]``, a path across the band
from the clock control to the hit router) was left to the trim stage.
The touch pass's route of every wire ended with no violation after nine
passes (29,516, 6,719, 5,407, 429, 8, 6, 5, 5, 0) in 1 h 32 min (5,534 s)
at 12 threads, peak 17.8 GB. The whole closure stage took 3 h 40 min.

Trim stage
----------

The trim stage mended hold and slew by Vt twins only. It now takes setup
too: each endpoint under 2 ps at SS gets faster twins on its worst path's
data cells, each swap kept only when the endpoint gains and the hold slack
at the cell stays over 2 ps. A probe on the main pass's database with its
sign-off extraction swapped the launch register to its SLVT twin:

.. code-block:: text

   Trim setup: u_clock_control/g_sector\[3\].quiet_count\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL,
               u_hit_router/g_stream[6].g_entry[2].u_entry_gate/u_icg/ENA -1.17 -> 4.21 ps, hold at the cell 13.43 ps

The same probes showed three faults of the stage as it stood:

- ``sta::find_timing_paths`` reads ``-slack_max`` in the user's unit
  (ps), and the stage gave the margin in seconds, so it selected only
  endpoints under 0 ps. In run r25 that made no difference (both hold
  endpoints were negative and each was taken to the margin). With the
  margin in ps, a probe at a 5 ps hold margin found the endpoint at
  +3.93 ps and took it to +10.67 ps by one RVT twin.
- After a swap, the incremental timing update left stale delays: the
  stage's closing report read a worst setup slack of -2,453.8 ps, where a
  fresh session on the written database reads +4.21 ps. Every swap now
  recomputes all delays (``sta::delays_invalid``), and the closing report
  then equals the fresh read.
- One buffer (``u_track_sorter/place13530``) drove four pins over the
  slew target. Its SLVT twin mended all four, and the stage then tried
  to swap it again for the second pin and stopped (FLW-0963). A pin that
  is no longer over is now skipped, each pin is judged against its own
  limit (80 ps at the engines' inputs) through the violator report, and
  a pin left over stops the stage.

The trim stage of the flow (4 threads, 6 minutes) then read the
extraction of the touch pass's route and swapped two cells:

.. code-block:: text

   Trim before       worst slack max -0.42   min 2.07   1 slew violation
   Trim setup: u_clock_control/g_sector\[3\].quiet_count\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL,
               u_hit_router/g_stream[6].g_entry[2].u_entry_gate/u_icg/ENA -0.42 -> 4.81 ps, hold at the cell 13.46 ps
   Trim hold: 0 endpoints under 2 ps
   Trim slew: u_sector6/bx_count[2] 82.0 -> 76.4 ps by wire26015 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, hold there 90.04 ps
   Trim after        worst slack max 4.81    min 2.07   0 slew violations

The ECO top (``make eco-top``) copied the trimmed top and merged the ECO
engine's GDS in 22 s. Its ``6_final.odb`` and ``6_final.v`` equal the
base top's (``cmp``).

Sign-off
--------

The whole runs of ``ilion_rm`` and ``ilion_rm_eco`` were started side
by side on the trimmed top, with the flat timing check beside them. The
machine then ran out of memory (47 GB), the kernel ended the scan shift
check's Verilator build, and the runs were stopped with the shell that
had started them: ``ilion_rm`` after its LVS check, ``ilion_rm_eco``
after its corners check. Neither wrote its report, so no figure of r28
is in runs/signoff.csv. The base run's own lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.054207 ns (at most 0.052), u_hit_ingest/g_stream[13].word[29]$_DFF_P_/CLK at 0.7416, mean 0.6874; 16 of 864 port registers over
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.3524 % (at most 1.9), 16.5 mV at top_clock_delay_2 (261.09, 1.35)
   PASS  lvs          7 of 7 items passed

The slack check's timing reports give setup +4.8 ps at func SS (the
path that the trim stage mended) and hold +1.2 ps at SS and +1.8 ps at
FF, on the input port path from ``cand_data[38]`` into
``u_dispatcher/g_input[0].word[9]``.

Port skew
~~~~~~~~~

Sixteen of the hit ingest's port registers arrive late. The repair stage
gives the far leaves a branch of their own and the closure stage resizes
the one branch that it builds (13 registers, +117.4 ps to +21.2 ps here);
the other far leaves are not balanced. In run r25 the same scripts gave
44.5 ps. The lasting fix remains a balanced branch for these port
registers in the tree step.

IR drop
~~~~~~~

The ``VDD`` voltage map of the ir check has all 23 nodes under 0.6895 V
in one cluster, the clock root's buffers in the first two rows at the
south edge:

.. code-block:: text

   engine_clock_7_0        261.090, 1.350   0.683533 V
   top_clock_delay_2       261.090, 1.350   0.683533 V
   engine_clock_6_0        261.954, 1.350   0.684295 V
   engine_clock_trim_7_0   261.954, 1.350   0.684295 V
   engine_clock_trim_6_6   262.521, 1.350   0.685467 V
   engine_clock_3_0        263.088, 1.350   0.686293 V
   engine_clock_5_0        261.090, 2.430   0.688518 V

The drop is local to the edge rows beside the ``clk_core`` pin, where the
root's large buffers stand on the M1 rails at the end of the grid. In run
r25 the top read 1.43%. The root's buffers need to stand off the edge
rows, or the rows beside the pin need a strap of their own; either
changes the placement and needs a route.

Own checks
----------

.. code-block:: text

   check_utilization: 0 failed     channels 11.070 um, at most 12
   check_slvt: 0 failed            whole design SLVT 139405 of 691673 cells, 20.15%, at most 32%
   FOUR-STATE PASS ilion_rm        1253 core cycles checked, 0 with an unknown control output
   SCAN-SHIFT PASS ilion_rm        37 chains, 0 mismatches; 7927 top scan flops, 7787 in each engine

   IDLE POWER RATIO 4.16%          8.4558 of 203.3481 mW; top's own cells 5.3687 of 9.0480 mW
   FAIL  setup func SS: WNS -5.7 ps, TNS -5.7 ps      (flat timing)
   FAIL  hold  func SS: WNS -11.5 ps, TNS -24.3 ps

The scan shift check's first run was ended by the kernel for memory in
its Verilator build and passed when run again alone. The flat timing
check was run again alone after the sign-off runs had ended; its func SS
run fails, and its other corners and modes had not finished when this
record was written. Its worst setup path goes from
``u_hit_router/g_sector[7].g_lane[1].lane_word[17]`` into
``u_sector7/u_writer/lane_entry[41]`` (-5.7 ps), a path into an engine
that reads better through the views. Its worst hold path is the input
port path from ``cand_data[38]`` into ``u_dispatcher/g_input[0].word[9]``
(-11.5 ps), where the sign-off reads +1.2 ps at SS on the same path; the
difference is not explained yet. The IR share check and ``make
checks-eco`` were not run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Repaired top (r27)
     - After closure and trim (r28)
     - Earlier top RTL (r25)
   * - Setup, SS (ps)
     - -10.71 (repair SDC)
     - +4.8 (sign-off)
     - +12.4
   * - Hold (ps)
     - -42.33 (repair SDC)
     - +1.2 at SS, +1.8 at FF
     - +2.2 at FF
   * - Slew pins over
     - 9
     - 0
     - 0
   * - Port skew (ps, at most 52)
     - --
     - 54.2
     - 44.5
   * - Static IR drop, VDD (at most 1.9%)
     - --
     - 2.35%
     - 1.43%

Not checked in this run: the top's DRC, the ECO top's whole run, flat
timing beyond func SS, IR shares and the ECO revision's own checks. CI of
commit 5c15d60 passed in a clean clone with an empty HOME (8 of 8, about
24 minutes, beside the own checks).
