r04: first synthesis of the top level
======================================

The top level was synthesized with the engine as a black box. The first
attempt stopped in the front end because the top's configuration did not
name the SRAM views, which the engine's RTL instantiates even as a black box.
With the views named, synthesis gave 37,715 cells (7,818 flops, 163 clock
gates) against the estimate of 16,000 and a ceiling of 32,000 planned cells.

.. code-block:: text

   13593  hit_router$ilion_rm.u_hit_router
   10003  candidate_dispatcher$ilion_rm.u_dispatcher
    9867  track_sorter$ilion_rm.u_track_sorter
    1659  core_registers$ilion_rm.u_core_registers
    1174  hit_ingest$ilion_rm.u_hit_ingest
     722  register_ring$ilion_rm.u_register_ring
     309  root_clock_control$ilion_rm.u_clock_control

The router's 16 lane multiplexers and the dispatcher's queue close-up account
for most of the excess. The count is within the size check's 48,000.

Yosys writes each black-box instance of the engine with its parameter list,
which OpenSTA cannot read (STA-0171 at the instance). The flow therefore
writes build/ilion_rm/synth.v with the parameter lists removed by
scripts/strip_block_parameters.py. On that netlist the early checks pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  constrained  12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed

The engine's paths and the 32 engine scan pins were not judged, because the
engine has no Liberty view yet.
