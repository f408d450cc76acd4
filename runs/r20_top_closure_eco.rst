r20: the top's closure ECO and the engine's keep-out beside its core
==================================================================

This run adds a closure stage after the top's repair stage
(``flow/scripts/ilion_rm_closure.tcl``, flow of commit 71615af). It reads
the repaired top of run r19 with its own sign-off extraction, and makes
three changes before every wire is routed again from the guides.

Engine outlines
---------------

The ECO top's LVS short of r19 (``u_sector5`` against
``u_hit_router/net23534``) was traced to the engine's abstract. Its LEF
obstructs M1 to M6 over the core only (1.08 to 117.018 um by 0 to
186.593 um of a 118.098 x 187.65 um outline), so 1.08 um on the west, east
and north sides stays open. Both levels route there:

.. code-block:: text

   top (r19, routed):   173 signal nets with M1-M6 wire inside an engine
                        outline, 4,482 um in all; the longest
                        u_track_sorter/net23532 (183.7 um), net23499, the
                        engine clock feeds engine_clock_*_net_*, and the
                        scan-in line u_hit_router/net24556 (118.4 um, M2
                        at y = 1.7 um along the south edge of u_sector5)
   base engine:         12 wire shapes in the strip, 2 nets (u_writer)
   ECO engine:          100 wire shapes in the strip, among them
                        u_scheduler/reads_left[2] on M2 and M3 up to
                        y = 186.795 um (engine coordinates)

In ``u_sector5`` (mirrored) that ECO wire lies at y = 1.94 to 2.21 um,
under the top's M2 wire of ``net23534`` at y = 2.0 um, which is the short.
The base engine's two nets in the strip pass no top wire, so the base top's
LVS passed by chance. The closure stage obstructs the whole outline of each
engine on M1 to M6 (144 rectangles) and routes the nets inside it again.

Slew
----

The three pins over their limit in r19 are on long wires, not on weak
drivers. The extraction shows a single M2 segment of 2,137 ohm on
``net13705`` (71.9 um from a BUFx24 to ``u_sector5/hit_data[58]``) and
7,065 ohm on the scan-in line into ``u_hit_router/wire17071/A`` (a
BUFx16f, 124 um on M2 and 101 um on M3). A faster Vt cannot help. The
stage splits each such net with a buffer on its routed path: at an engine
pin a BUFx4f next to the pin, between two cells a copy of the driver at the
point nearest the path's middle that lies outside the engines.

.. code-block:: text

   Closure slew: u_hit_router/wire17071/A on u_hit_router/net24556, BUFx16f_ASAP7_75t_R at (140.3, 1.7) um
   Closure slew: u_sector5/hit_data[58] on net13705, BUFx4f_ASAP7_75t_L at (249.3, 189.1) um
   Closure slew: u_sector6/cand_data[123] on net14051, BUFx4f_ASAP7_75t_L at (362.0, 189.2) um

Setup
-----

On the extracted r19 route the stage read exactly the sign-off figures
(-27.33 ps, 3 slew pins). ``repair_timing -setup -sequence vt_swap`` with
a 15 ps margin swapped 116 cells to a faster twin and left +5.6 ps, with
hold unchanged at +4.84 ps (repair SDC, engines' early derate). No swap
fell under the 5 ps hold guard. The resizer's Vt move stopped with signal
11 in the global router's callback when the incremental global route had
not been started, so the stage starts it first.

Route with the keep-out
-----------------------

The first form routed only the changed nets (530, of them 353 that had
lost their wires under the Vt swaps). The detailed router stopped with
DRT-1231 on ``u_track_sorter/g_lane[3].lane_word[44]$_DFF_P_/SE``, the same
pin as in run r18, and the retry read 46,728 violations after its first
pass. The run was stopped.

The second form routed every wire again from the guides, as the repair
stage does (``CLOSURE_REROUTE_ALL = 1``). The first pass read 60,815
violations against 29,416 in r19, most of the excess on M6, V6 and M7
(shorts 3,080 on M6 against 227, eolKeepOut 2,235 on M7 against 6): the
nets that the keep-out moved out of the engines' edges climb to M7 over
the engines from the channels. The count then fell as in r19 and stopped
at 18 from pass 44 on:

.. code-block:: text

   Number of violations = 60815, 7530, 5932, 1085, 577, 486, ... 55, 47,
     31, 30, 18, 18, 18, 18, 18, 18, 18, 18, 18, 18, 18, 18
   violation type: Short
     srcs: obstruction: ... net:u_hit_router/net24512
     bbox = (11.2320, 174.0800) - (11.6270, 174.1120) on Layer M6

Every one of the 18 is a wire against the new obstructions at an engine's
edge, mostly an M6 end of a via stack up to M7 (``u_sector4`` west side,
``u_sector6`` and ``u_sector7`` edges). The stage's own check would then
have refused the database (no wire may be left inside an outline), so the
run was stopped after 56 passes, 2 h 20 min in.

Decision
--------

The keep-out at the top costs the top a route that does not close, while
the conflict comes from one side only: the ECO engine's new wires leave
its abstract. The ECO stage now obstructs the die outside the abstract's
obstruction on M1 to M6 before its route (commit 5dad5c9), routes the base
nets found there again (``u_writer/net11141`` and ``net11158``) and fails
if any wire is left there. The top's keep-out stays in the closure script
behind ``CLOSURE_KEEP_OUT`` and is off. The closure stage runs again
without it.
