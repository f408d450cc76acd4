r17: repair stages in the chain, Vt swap of the engine's scan_en buffer
========================================================================

This run puts the repair stage of each level into the chain to sign-off.
The views, the ECO stage and the sign-off runs now start from the repair
flow variant of the routed database (``make repair-engine``,
``make repair-top``). The repair stage gained three things against r16.
Placement estimates are made before the sign-off parasitics are read, so
a net that repair changes is estimated again from its placement instead
of being timed with no wire (EST-0027). A pin over its slew limit first
has its driver swapped to a faster Vt, which keeps the footprint and the
wires. At the top, the sinks of each ring clock leaf are grouped by a
30 um reach, and each group away from the leaf gets a buffer of its own.
A stage with only Vt swaps leaves the fill and the wires as they are and
runs no router.

Sector engine
-------------

The r16 engine missed one pin of slew at SS, the farthest of 14 loads on
the net of the ``scan_en`` input buffer ``input321`` (BUFx12, RVT). The
repair stage on the routed r16 database swapped that buffer twice:

.. code-block:: text

   Repair before repair: 1 slew and 0 capacitance violations
   Repair Vt: input321 to BUFx12_ASAP7_75t_L for place11499/A
   Repair Vt round 1: 1 drivers swapped, 1 slew violations left
   Repair Vt: input321 to BUFx12_ASAP7_75t_SL for place11499/A
   Repair Vt round 2: 1 drivers swapped, 0 slew violations left
   Repair cells: 0 added, 0 resized, 1 Vt swapped, 0 moved, 0 removed
   Repair nets: none changed, no route

The stage reads the functional SDC, because the flow SDC's extra hold
margins would have added buffers that sign-off does not need. In a trial
with a 15% slew margin, repair_design also buffered two nets near the
limit, and each buffer costs the engine a detailed route of about
70 minutes at 25 GB (run r15), so the engine's margin is 0.

The whole sign-off run of the repaired engine gives SIGNOFF FAIL with 28
checks passed. The one failed item is the pending row of the slew miss,
which the run read before the row was removed: nothing fails under it
any more. Every timing, electrical, DRC and LVS item passes.

.. code-block:: text

   pending/slew/* fail: nothing fails under the pending row
       sector_engine:electrical:slew/*: remove the row
   setup/func/SS pass: 0.026268 ns
   hold/func/FF  pass: 0.008229 ns

A run of the electrical check alone (``--only electrical``, no sign-off)
with the row removed passed all 13 items. A whole run with the present
pending list has not been made.

The engine's latency file is unchanged by the swap. Its two Liberty views
differ from r16 only in the arcs of ``scan_en``.

Top level
---------

The top's clock tree stage now hashes the engines' latency and no longer
their Liberty views, whose data arcs the repair stage on the routed top
reads instead. The tree stage's stamp was refreshed by hand once for that
change, since the tree's own inputs had not changed.

The repair stage on the routed r16 top stopped before repair_design:

.. code-block:: text

   Repair before repair: 48 slew and 0 capacitance violations
   Repair Vt round 1: 16 drivers swapped, 21 slew violations left
   Repair ring: ring_leaf_4 moved to its 3 sinks
   Repair ring: 2 sinks of ring_leaf_net_4 moved to ring_group_4
   [ERROR EST-0104] inconsistent parasitics state

The engine's stage had met the same error after its Vt swap and was
cleared by estimating and reading the parasitics again. At the top the
ring's database edits came after that step. The step now follows both
the swaps and the ring groups. The top repair has not been run again, so
the top's figures are still those of r16.

ECO engine
----------

The ECO stage ran again from the repaired engine, with placement
estimates made before the extracted parasitics are read. It added 123
cells, removed 12 and moved none, as in r16, and its Vt swap again found
nothing on the grant paths (7 cells resized). Its route and sign-off run
had not finished when this record was written.

Not run
-------

The top's repair and sign-off, the ECO engine's views and sign-off, the
ECO top's sign-off, ``make checks``, ``make checks-eco`` and the release.
