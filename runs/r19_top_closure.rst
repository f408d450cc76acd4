r19: the top's repair with the views fix, the clock ECO and a full reroute
========================================================================

This run rebuilds the engine's Liberty views, and runs the top's repair
stage again with three changes: an early derate on the engines for
repair, the clock ECO for port skew and clock-pin slew, and a detailed
route of every signal net from the guides. Flow of commits 8f4cab9, c6ddbb2
and 40985d7.

Engine views
------------

``sector_engine_views.tcl`` now writes each Liberty model before any other
timing in its session. Before, ``report_checks`` and the mean-latency query
ran first, and every clock-to-output arc kept the output buffer's delay
into the 5 fF port load of the views' SDC. On the same routed engine, the
arc of ``trk_data[83]`` at FF (first table entry) moved from 240.8 ps to
234.0 ps (cell_rise) and from 241.3 ps to 234.8 ps (cell_fall). The mean
register latencies written beside the views are those of r16 and r18 for
the base engine (SS 254.1, TT 194.8, FF 160.5 ps) and 254.4, 195.0 and
160.7 ps for the ECO engine. Each corner is still written in a session of its
own.

Repair SDC
----------

The top's repair stage reads ``ilion_rm_repair.sdc``: the flow SDC and an
early cell derate of 0.912 (0.95 / 1.04) on the eight engine instances.
The reason is in the integration notes, section 8: the views' arcs are
taken from the late path, which the Liberty's pin-capacitance ranges put
about 4% above the early one. With both changes the stage reads -44.9 ps
of hold before repair, against -32.3 ps in r18, and close to the -43.8 ps
that flat timing of r16 read. Sign-off's functional SDC is unchanged.

Clock ECO placement (first attempt, stopped)
--------------------------------------------

The clock ECO (``ilion_rm_clock_eco.tcl``) was first sourced after hold
repair. It gave five clock buffers a Vt twin, removed ``branch_delay_8``
(the balance buffer of the ``g_stream[3]`` data gate, 32 registers about
48.5 ps earlier at SS) and moved ``overflow_q[7]`` to
``clknet_leaf_102_clk_core_regs``:

.. code-block:: text

   Clock ECO: branch_delay_8 removed, 32 registers about 48.5 ps earlier
   Clock ECO: port registers after bypasses, removed branches as predicted,
     fast -39.5 to +46.3 ps, slow -47.2 to +42.0 ps
   Repair after hold repair
   worst slack min 8.01
   Repair after the clock ECO
   worst slack min -24.00

The checkpoint database written before the route, timed in a separate
session set up as the stage's, gave the same -24.00 ps on
``u_hit_ingest/g_stream[3].word[24]`` to
``u_hit_router/g_stream[3].g_entry[3].word[24]`` at SS: launch clock
574.5 ps, capture clock 704.4 ps, one inverter between. About 30 endpoints
of ``g_stream[3].g_entry[*]`` were below zero. The ECO's own check of a
bypass (worst slack of the paths that the moved registers launch, less
the predicted shift, against a floor of -5 ps) did not refuse it; why it
did not is not diagnosed. The run was stopped before detailed routing.

The ECO now runs after the ring step and before the repairs, so that
setup and hold repair time the registers at their new arrivals. Its
changes were the same (5 Vt twins, one balance buffer removed, one
register moved), and hold repair then inserted 976 hold buffers and left
+8.0 ps (estimates). The bypassed branch's net keeps its old extraction,
which has no node for the gate's clock pin.

Route of every wire
-------------------

With ``REPAIR_REROUTE_ALL = 1`` every signal wire is routed again from the
guides, as in the top's first route, which ended with 0 violations in
r16. The incremental detailed route of r18 had stopped with DRT-1231
twice, on pins of nets that were not changed.

The first form destroyed every wire before ``global_route
-end_incremental``. The incremental global router then counted all nets
as changed, legalized all 51,314 cells again, and stopped after 30
minutes:

.. code-block:: text

   Repair cells: 1116 added, 36 resized, 66 Vt swapped, 1 moved, 1 removed
   Repair nets: 2271 changed, 0 of them only unwired
   Repair nets: all 52327 signal nets routed again (2271 changed)
   52327 nets changed, 51211 wires destroyed
   global_route -end_incremental ...
   [ERROR GRT-0232] Routing congestion too high.

Now only the 2,271 changed nets lose their wires before the incremental
global route ends, as in r18, and the other wires are destroyed after it,
so that those nets keep the guides of the first global route (commit
40985d7).

Engine repair rerun
-------------------

``repair_routed.tcl`` is an input of the engine's repair stage, so that
stage ran again after each of the three commits. With the new settings unset
it gave the same result each time: netlist, DEF and SDC identical by md5
to the r18 result, and the sign-off extraction 700,689 rc segments and
780,009 resistors, as in r18. The stamps of the engine's views, ECO stage,
ECO views and both engine sign-off runs were then refreshed by hand, in
that order, since their inputs were unchanged in content.

Results
-------

The route of every wire took 10 passes and 1 h 31 min at 10 threads
(peak 16.7 GB) and ended with 0 violations and 0 antenna violations:

.. code-block:: text

   Number of violations = 29416, 6613, 5011, 545, 238, 86, 6, 2, 2, 0
   [INFO ANT-0002] Found 0 net violations.
   Design area 184925 um^2 85% utilization.

Whole sign-off run of ``ilion_rm`` (``--record``), SIGNOFF FAIL, 26 checks
passed:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.027329 ns (at least 0),
         u_hit_router/g_stream[5].count[2]$_SDFF_PP0_/QN to
         u_clock_control/g_sector[7].quiet_count[0]$_SDFFE_PP0P_/D;
         18 of 17101 endpoints miss, by 0.1173 ns in all
         fail pending/hold/*: nothing fails under the pending row
   OPEN  electrical  slew/func/SS: 3 pins over; worst u_hit_router/wire17071/A
         0.3934 ns (at most 0.32), u_sector5/hit_data[58] 0.08787 ns (at most 0.08)
   FAIL  clocks  fail pending/port_skew/*: nothing fails under the pending row
                 fail pending/slew/*: nothing fails under the pending row
   PASS  lvs, drc, routing, ir, equiv, gatesim, power, sdc, mutants, ...

Hold (worst +6.1 ps), port skew and the clock-pin slew now pass at every
corner; their pending rows are removed. Against r16 the setup miss went
from -61.4 ps on 107 endpoints to -27.3 ps on 18, and slew from 48 pins to
3. The setup path starts at a stream counter whose output drives 15.8 fF
at a 202 ps ramp (fanout 12), and crosses the band through three
placement buffers; the repair stage had estimated +10.0 ps before the
reroute. A Vt-swap ECO on the routed database (no new wires), with the
sign-off parasitics, is the next step for both misses.

Whole sign-off run of ``ilion_rm_eco`` (the same layout with the ECO
engine's views and GDS), SIGNOFF FAIL, 25 checks passed: the same setup
and slew misses, one LVS short (``the inside of u_sector5 to
u_hit_router/net23534``, which the base top with the base engine's GDS
does not have; cause not yet found), and the frozen check and its goal,
which stop with ``frozen.start is the final layout itself``: the ECO top's
database is the base top's byte for byte. Those two are pending with a
'tool:' reason; cmp of the two databases and netlists stands in.

Own checks on the r19 top: flat timing (both netlists, each copy's
extraction) reads setup -27.3 ps at SS, as through the views, and hold
-1.8 ps at SS and -0.9 ps at FF on one endpoint each, in both modes
(through the views the worst hold is +6.1 ps, 7.9 ps from the flat
figure, against 11.8 to 15.4 ps in r16). Scan shift (top and engine
chains) and four-state pass; channels 11.070 um; SLVT 20.03% of the
whole design; summed static IR drop 0.34% + 1.54% = 1.87% (limit 2.5%); idle
standard-cell power 4.35% of full load (8.86 of 203.79 mW, limit 15%).

Two whole top runs and ``make checks`` beside each other were ended by
the kernel's OOM killer (one sign-off process held 13 GB); the two whole
runs alone at ``-j 6`` finished side by side in 87 minutes.
