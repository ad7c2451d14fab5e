Tile v8 rebuilt on a new machine: the same tile, signed off again
=================================================================

The machine that held the build folder was replaced, and with it every database of runs ``rti_tile_v8``,
``rti_tile_v8_eco2`` and ``rti_top_v8``. Run ``rti_tile_v8_rebuild`` builds the tile again from the committed
files (commit ``2ffb18b``, whose tile RTL, flow and ECO are those of run ``rti_tile_v8_eco2``), on eight flow
threads as before, through the steps of ``make signoff-tile`` called one by one:

.. code-block:: text

   make rti_tile-finish RTI_CORES=8
   signoff run signoff/rti_tile.toml --only parasitics -j 4 --out build/signoff/rti_tile_routed
   make rti_tile-eco RTI_CORES=8 RTI_ECO_SPEF_DIR=<clone>/build/signoff/rti_tile_routed/parasitics
   make rti_tile-abstract RTI_ABSTRACT_SOURCE=6_final RTI_CORES=8
   signoff run signoff/rti_tile.toml -j 4
   make check-skew-tile
   make check-scan-tile RTI_SCAN_STAGE=6_final

The ECO's three repair sessions ran as soon as the parasitics were taken; its detailed route waited while the top's
global route was judged, so that two detailed routes never shared the machine's memory.

Flow and ECO
------------

Every figure that the records of the two runs give came out the same:

.. code-block:: text

   placement        wns -1.24 ps, tns -8.75 ps (estimate)
   clock tree       offset 31.7 ps at FF, 432 delay stages; 5,408 hold buffers (37 min)
   global route     473,627 um, 0 overflow; 192 hold buffers
   detailed route   32 min on eight threads, 21.6 GB: 13,184, 1,457, 937, 28, 1, 1, 0 violations
   ECO              before repair setup +51.9 ps, hold -43.6 ps; port window -40.4 to 41.0 ps of the mean
                    277.0 ps at SS after 4 leaf flavours and 15 delay-chain links out; 8 hold buffers; 35 nets
                    touched; detailed route 28 min: 13,149, 1,619, 941, 13, 5, 5, 0 violations

Sign-off
--------

``signoff run signoff/rti_tile.toml -j 4`` (folder ``build/signoff/rti_tile``, 33 min beside the top's flow):

.. code-block:: text

   SIGNOFF PASS rti_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   setup/func/SS      0.013007 ns, u_project_b/sum_x_q[0]$_DFFE_PP_/QN to lead_out[76]$_DFFE_PP_/D
   hold/func/FF       0.001807 ns, trail_out[150]$_DFFE_PP_/QN to trail_out[174]$_DFFE_PP_/SI
   port_skew/func/SS  0.040986 ns (at most 0.044445); 0 of 1433 port registers over
   power              25.56 mW on the run test=workload, mode func, corner TT
   drop/VDD           0.62657 % (at most 0.75)
   record             16 of 16 items passed (against runs/signoff.csv, run rti_tile_v8_eco2)

The project's own checks: ``check_skew`` 77.7 ps at SS and 54.3 ps at FF over 4,637 registers (limit 100 ps),
both pass; ``check_scan`` passes through all four chains.

So the tile's flow and ECO repeat exactly at eight threads, and the figures of run ``rti_tile_v8_eco2`` stand for
the rebuilt tile.
