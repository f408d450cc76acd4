r25: trim stage, the last hold and slew misses by Vt twins
=========================================================

Run r25 continues in the build folder of runs r22 to r24 (clone brought
to commit 810ac1f), with the closed top of r24 (closure stage with its
touch pass) as its start.

The misses of r24
-----------------

The whole runs of r24 left two classes open on the top, both on paths
whose wires the touch pass had not changed:

.. code-block:: text

   hold at FF   -8.96 ps  u_hit_router/g_stream[0].count[2] QN -> rebuffer19966 -> u_hit_router/_23034_/SI
                -3.02 ps  u_hit_router/g_sector[0].g_lane[0].last[7] QN -> hold17673 -> .../last[3]/SI
   slew at SS   324.1 ps  u_hit_ingest/_0838_/A, net u_hit_ingest/net11595, driver place11596 BUFx3 (LVT)

A hold buffer or a split needs a route. The route of every wire moved
these paths in the first place, and the incremental route reads
hundreds of spacing violations on this top (below), so the fix was
looked for among changes that need no route at all.

Probe: Vt twins on the sign-off extraction
------------------------------------------

A probe session read the sign-off's final database, its Liberty files
and its extraction of the r24 whole run, with the functional SDC at FF,
and reproduced the sign-off's -8.962 ps and -3.022 ps. Twins tried one
after the other (slack of the two endpoints, ps):

.. code-block:: text

   count[2] SDFHx1 LVT -> RVT          -0.55   -3.04
   rebuffer19966 BUFx2 LVT -> RVT      +2.19   -3.04
   last[7] SDFHx1 LVT -> RVT           +2.18   +5.98
   _23034_ (capture) LVT -> SLVT       +0.93            (worse, undone)
   _23034_ (capture) LVT -> RVT        -0.02            (worse, undone)

The launch register's slower clock-to-output gains 8.4 ps where the
buffer's twin gains 2.7 ps. At SS the same swaps leave 50.9 ps (count[2])
and 115.1 ps (last[7]) of setup at the swapped cells. The slew pin's
driver as SLVT (BUFx3) reads 312.6 ps at SS, with 117.3 ps of hold at
the driver at FF.

Trim stage
----------

The new stage (``make trim-top``, ``flow/scripts/ilion_rm_trim.tcl``,
commits bf468c9 and 810ac1f) reads the closure stage's result with the
sign-off extraction of that result, in a flow variant of its own
(``trim``), and:

- for each endpoint under 2 ps of hold at the fast corner, swaps the
  cells of its shortest path to RVT, launch register first, never the
  capture register and never a clock-network cell, and undoes a swap that
  leaves under 10 ps of setup at the cell;
- for each pin over 316.8 ps (1% under the 320 ps limit), swaps the
  net's driver to the next faster twin, and undoes a swap that leaves
  under 2 ps of hold at the driver;
- stops with an error when a miss is left, a twin is missing, a net loses
  its wire or a cell changes footprint.

Since no wire moves, the extraction stays that of the final layout, and
the stage's slacks are the sign-off's. Its log in the release folder:

.. code-block:: text

   Trim before: worst slack max 12.40, min -8.96, 1 slew violations
   Trim hold: u_hit_router/g_stream\[0\].count\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R,
              u_hit_router/_23034_/SI -8.96 -> -0.55 ps, setup at the cell 50.88 ps
   Trim hold: u_hit_router/rebuffer19966 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R,
              u_hit_router/_23034_/SI -0.55 -> 2.19 ps, setup at the cell 839.37 ps
   Trim hold: u_hit_router/g_sector\[0\].g_lane\[0\].last\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R,
              .../last[3]$_DFF_P_/SI -3.04 -> 5.98 ps, setup at the cell 115.05 ps
   Trim slew: u_hit_ingest/_0838_/A 324.1 -> 312.6 ps by u_hit_ingest/place11596
              BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, hold there 117.26 ps
   Trim: 4 cells swapped, every wire kept
   Trim after: worst slack max 12.40, min 2.18, 0 slew violations

The flow's two-corner session read the same slacks as the sign-off's
single-corner runs on this top, because no clock here is divided or
forwarded. The hold margin of 2 ps is what the path allows: with the
launch register and the only buffer at RVT, +2.19 ps is the most that
twins give on ``_23034_/SI``. The stage was run again with its procedures
moved to ``flow/scripts/routed_session.tcl`` (commit 810ac1f) and gave the
same four swaps and slacks.

The closure stage's touch pass ran at 12 threads in r24, where the
makefile gave 14; ``TOP_CLOSURE_TOUCH_CORES`` now names 12, since a route
repeats only at its own thread count. The closure and trim stamps of the
release folder were written by hand with the hashes of commit 810ac1f
after these changes, which alter no result of the closure stage.

Incremental detailed route on the routed top
--------------------------------------------

A probe read the closure stage's routed top, destroyed the wire of one
net (``u_hit_router/net19965``), ended the incremental global route and
ran the detailed router at 6 threads, once with the fillers in place and
once without them:

.. code-block:: text

   0th optimization iteration, both probes alike to 50%:
   Completing 10% with 268 violations ... Completing 50% with 666 violations
   with fillers, to the end of the pass:
   Completing 100% with 1058 violations.
   Viol/Layer          M1     M2     M3
   EOL                  0      1      0
   Metal Spacing      360    693      0
   Short                0      0      1
   eolKeepOut           0      3      0
   1st optimization iteration: 1052 violations at 50%

So the violations do not come from the edit: one changed net gives the
same figures as the 30 of the r24 trial (1,692 and 1,020 there, 367 M1
spacing), and fillers play no part. The router reads about a thousand
spacing violations on M1 and M2 in a layout that it wrote clean and that
the sign-off DRC passes, spread evenly over the die (268 in the first
tenth of the workers). The probe without fillers was stopped half way
through its first pass, where its counts still equalled the other's. The
probe with fillers was ended by the kernel when memory ran out beside the
two whole sign-off runs, which took the ECO top's run with it (restarted
at once, alone beside the base run), before its marker report was
written.

A third probe, with the fillers in place and two passes, wrote the
markers (1,052 after the second pass, 360 M1 and 692 M2 metal spacing).
All but two involve a clock net:

.. code-block:: text

   434  M2  clock net against the VDD or VSS rail
   300  M1  clock net against the VDD or VSS rail
   249  M2  clock net against a signal net
    62  M1, M2  clock net against a cell's pin (clock gates, registers)
     5  M1  clock net alone
     2  M2  signal net net12405 against a rail
   bbox mostly 0.037 x 0.027 um (M2) and 0.036 x 0.018 um (M1)

Of the 542 nets named in the markers (rails aside), 326 are clock nets
and 303 carry a non-default rule; the top has 322 nets with such a rule,
the tree builder's ``CTS_NDR_*`` (18 nm width, 36 nm spacing on M1 to
M3), so 303 of its 322 ruled nets have markers. The reading that fits
these figures, not yet proved: the router judges the wires of a ruled net
that it reads back by the rule's double spacing, also on the short M1 and
M2 shapes beside the rails, which its own route had left at the default
spacing, and it cannot mend them without moving rails or pins. The
markers that did not fall in the trials of r23 and r24 (M1 and M2
spacing) are of the same kind. The sign-off DRC, which knows no such
rule, passes the same layout.

A fourth probe cleared the rule from all 322 nets (``setNonDefaultRule
NULL``, the wires kept) before the same one-net route, with one pass at 6
threads:

.. code-block:: text

   PROBE non-default rules cleared on 322 nets
   Completing 10% with 6 violations ... Completing 100% with 6 violations.
   Viol/Layer          M2     M3
   EOL                  1      0
   Metal Spacing        1      0
   Short                0      1
   eolKeepOut           3      0
   elapsed time = 00:14:09 (26:01 with the rules in place)

All six markers are on the rerouted net ``u_hit_router/net19965`` against
its neighbours, the normal work of the next passes. The read-back markers
are gone, so the tree's non-default rules cause them. An edit of the
routed top can therefore be routed incrementally, keeping every unchanged
wire, once the rules are cleared before its detailed route; the rules have
done their work by then, since the trunks are drawn. No stage does this
yet.

The ECO top and the views
-------------------------

``make eco-top`` copied the trimmed top into the ECO variant and merged
it with the ECO engine's GDS; ``make views`` then collected the views of
both revisions under ``build/handoff/base`` and ``build/handoff/eco``
(engine LEF, Liberty at three corners, latency, netlist, SPEF and GDS, the
top's GDS, netlist and SPEF, the SDC of both levels). Neither ran any
stage again.

Whole sign-off runs
-------------------

Both tops were signed off with ``--record`` side by side (flow of commit
810ac1f, at 6 and 7 cores). The ECO top's first run was ended by the
kernel together with the route probe above, and was run again from the
start.

.. code-block:: text

   SIGNOFF PASS ilion_rm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.012398 hold_slack_ns=0.002178 power_mw=454.93 wire_length_um=7.6026e+05
   SIGNOFF OPEN ilion_rm_eco (not signed off): 28 passed; open: frozen, goals
            error run: frozen.start is the final layout itself
            error eco_cells_changed: this run measured no figure cells_added

The figures of the base top (the ECO top's are the same to the last
digit, but for power: 455.1 mW):

.. code-block:: text

   setup/func/SS    +12.4 ps  u_hit_router/g_stream[11].count[1] to u_clock_control/g_sector[7].quiet_count[0]
   setup/func/TT   +205.9 ps, FF +245.4 ps; shift SS +353.2 ps
   hold/func/FF      +2.2 ps  u_hit_router/g_stream[0].count[2] to u_hit_router/_23034_/SI (was -9.0)
   hold/func/TT     +16.6 ps, SS +11.0 ps  cand_data[35] to u_dispatcher/g_input[0].word[6]
   slew/func/SS     0 pins over; worst input1189/A 313.3 ps (at most 320)
   port_skew        43.5 ps SS, 41.0 ps TT, 44.5 ps FF (at most 52), 0 of 863 port registers over
   clock slew, TT   55.6 ps (at most 60)
   ir               VDD 1.43%, VSS 1.21% (at most 1.9%)
   drc              258 rules, passes (4,991 s); lvs, routing (0 opens, 0 shorts), gatesim (22 of 22),
                    mutants, equivalence, rtl pass

The ECO top's frozen check and its goal on added and moved cells stay
open on their 'tool:' rows, since the ECO top is the base top's layout
byte for byte and the check refuses to compare a layout with itself.

``cmp`` of the base and ECO tops' ``6_final.odb`` and ``6_final.v`` finds
them equal, the project's stand-in for the refused frozen check.

Own checks
----------

On the trimmed top (base revision):

.. code-block:: text

   SCAN-SHIFT PASS ilion_rm          (37 chains)
   FOUR-STATE PASS ilion_rm
   whole design SLVT 138146 of 687744 cells, 20.09%, at most 32%
   channels 11.070 um, at most 12
   PASS  summed static IR drop 0.3359% + 1.4294% = 1.7653%, at most 2.5%

   mode  corner  setup WNS    setup TNS   hold WNS     hold TNS     (flat timing)
   func  FF          210.2          0.0        1.7          0.0
   func  SS            5.2          0.0        8.5          0.0
   shift FF          697.2          0.0        1.7          0.0
   shift SS          353.2          0.0        8.5          0.0

Flat timing now passes in every mode and corner. The check prints the
worst path of each side whether it passes or not (``scripts/flat_timing.tcl``, from this run on).
Flat hold at FF (+1.7 ps) is on ``u_dispatcher/g_sector[5].pin_valid[0]``
into ``u_sector5/u_control/cand_valid_in[0]``, whose sign-off through the
views reads +6.5 ps at ``u_sector5/cand_valid[0]``: the 4 to 6 ps that the
engine's hold margin allows for.

Flat setup at func SS (+5.2 ps) runs from ``u_clock_control/core_reset``
through ``u_sector0/rst_core`` into ``u_sector0/u_control/cand_ready``. A
probe with the sign-off's views and extraction reads the same path at
+33.6 ps through the views:

.. code-block:: text

   flat:   data inside the engine 1323.5 -> 1582.5 ps (259.0 ps, late 1.05)
           clock inside the engine 381.8 -> 609.1 ps (227.3 ps, early 0.95), setup 31.4 ps
   views:  u_sector0/clk_core at 381.8 ps, setup arc (fall) 34.7 ps

The arc stands for 259.0 - 227.3 + 31.4 = 63.1 ps of flat timing. Taken
without the derates, the internal delays are 246.7 and 239.3 ps and the
arc 38.8 ps: the views carry no derate on their setup arcs, which accounts
for about 24 of the 28.4 ps. The integration notes (section 8) record it.

Idle power, base revision (``make idle-power``):

.. code-block:: text

   Level                               Full load       Idle  Idle leak  Idle/full
   sector_engine, one copy               24.2875     0.3859     0.2833      1.59%
   ilion_rm, own cells                    9.3898     5.6066     0.1830     59.71%
   whole design, top + 8 engines        203.6900     8.6938     2.4493      4.27%
   IDLE POWER RATIO 4.27% (limit 15%)

ECO revision (``make checks-eco``, the first run of it on a closed top):
scan shift and four-state simulation of both netlists, channels, SLVT
(20.22%), IR shares (1.77%) and idle power (4.27%, 203.88 mW at full
load) pass, and flat timing passes in every mode and corner:

.. code-block:: text

   mode  corner  setup WNS    setup TNS   hold WNS     hold TNS
   func  FF          210.1          0.0        1.2          0.0
   func  SS            5.7          0.0        9.0          0.0
   shift FF          697.2          0.0        1.2          0.0
   shift SS          353.2          0.0        9.0          0.0

The power note (doc/power.rst) now gives the r25 figures of both
revisions, split by ``scripts/power_split.py``.

Release run
-----------

``make signoff`` was started at 12:32 in a clean clone of commit 78fdd3a
in an empty build folder, beside the checks and probes above. The kernel
ended the engine's detailed route twice when memory ran out (22.1 GB and
23.2 GB resident, beside a route probe and the CI run), and since the
target ignored the failure of its engine chain, both parallel chains
then ran the engine's route at once in the same folder. The run was
stopped. The target now stops when the engine chain fails, and a second
``make signoff`` resumes after the last finished stage. The release run
was started again at 14:01 from a clean clone of commit f33162b, with
nothing else of size beside it but the CI run. By 15:20 the engine had
passed synthesis, floorplan, placement, tree and global route; the
databases through the tree (``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``) and the synthesized netlist are byte for byte those of the
build folder of r22 to r25, and the global-route database, which differs
in its bytes, repeats its figures (614,995 um of wire, 707,537 vias, 175
cells resized and 134 hold buffers). The stop of this session ends the
run; a second ``make signoff`` in the same folder resumes after the last
finished stage.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed 8 of 8 on commit
515e859 (33 minutes) and on commit 3059128 (24 minutes), each beside a
release run.
