Tile v8, second ECO: clock edits on sign-off's parasitics, no clock net routed anew
====================================================================================

Run ``rti_tile_v8_eco2`` takes the routed tile of run ``rti_tile_v8`` (its ``5_3_fillcell.odb``, the flow's route
before any ECO, and sign-off's parasitics of it in ``build/signoff/rti_tile_routed``) through the ECO of commit
``2b2c61b``, writes the views from the final database and signs the tile off. Commands, in a clone of that
commit with the build folder of run ``rti_tile_v8``::

   make rti_tile-eco RTI_ECO_SPEF_DIR=<clone>/build/signoff/rti_tile_routed/parasitics RTI_CORES=8
   make rti_tile-abstract RTI_ABSTRACT_SOURCE=6_final RTI_CORES=8
   signoff run signoff/rti_tile.toml -j 4
   make check-skew-tile
   make check-scan-tile RTI_SCAN_STAGE=6_final

Cause of run rti_tile_v8's misses
---------------------------------

Timing of the final database of run ``rti_tile_v8`` and of the routed database before its ECO, each with
sign-off's parasitics of it and the tile's SDC read after them (OpenSTA in OpenROAD, not sign-off):

.. code-block:: text

   lead_in[354] -> lead_q[354], hold at FF         before ECO  +3.2 ps      after ECO  -25.9 ps
     capture clock at lead_q[354]/CLK                          163.1 ps                194.1 ps
     clkbuf_3_5_0__06432_/Y -> next cell's input (wire)        to clkbuf_leaf_33: 23 ps, to port_window_delay_11:
                                                               36.8 ps, slew 111.0 ps (19.3 ps before)
   port registers from the mean at SS                          -47.6 .. +44.4          -46.5 .. +63.0
   register clock-pin slew at TT                               65.1 ps at at_vertex_2 (the same after)

The ECO's port window put a BUFx2 ahead of 22 early leaves and hung 5 late delay stages on earlier nets. Each
move changed the pins of a branch net of the clock tree, and the ECO's global route gave that net a new tree:
``clknet_3_5_0__06432_`` reached its far loads round a loop through x = 45 um. The delayed leaves' registers then
missed hold, and leaves on the rerouted branch nets came late. The port window had also been judged on the ECO's
own extraction, whose mean clock arrival at SS was 207.4 ps against sign-off's 259.8 ps. The slew at
``at_vertex_2`` comes from the clock-tree stage: ``port_clock_delay_473``, a BUFx2, drives 8 registers.

ECO
---

``tile_eco_window.tcl`` reads sign-off's SS parasitics, ``tile_eco_hold.tcl`` sign-off's FF parasitics with the
edits in place, ``tile_eco.tcl`` makes the edits and the repair (log excerpts, ps):

.. code-block:: text

   [INFO FLW-0935] eco: clock driver port_clock_delay_473 from BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, a register clock pin at 88.7 ps at SS
   [INFO FLW-0936] eco: worst register clock-pin slew 72.6 ps at SS after the resizes (limit here 75.0 ps)
   [INFO FLW-0962] port window: round 0, 1433 port registers of 4637, from -44.3 to 47.7 ps of the mean 277.1 ps at SS; 81 beyond 41.0 ps
   4 early leaves from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L, about 6.3 ps later each
   15 delay-chain links taken out (15.4 to 16.3 ps each) above 2 to 8 output port registers at 40.1 to 47.5 ps
   [INFO FLW-0940] eco: port window after 4 leaf flavours and 15 delay-chain links out, -40.4 to 41.0 ps of the mean 277.0 ps at SS; 0 of 1433 beyond 41.0 ps
   [INFO FLW-0949] eco: register clock arrivals 236.6 to 318.0 ps at SS (81.4 ps apart)
   [INFO FLW-0918] eco: 8 endpoints under 5.0 ps of hold at FF alone, worst -3.4 ps
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0926] eco: 8 hold buffers at 8 endpoints
   [INFO FLW-0944] eco: 71481 unchanged cells held in place while the new ones were legalised
   [INFO FLW-0965] eco: 35 nets touched by the repair
   [INFO FLW-0967] eco: every signal wire destroyed (72088 nets); the detailed route starts from the guides
   detailed route 54.0 min on eight threads, peak 21.3 GB: 0 violations

Sign-off
--------

``signoff run signoff/rti_tile.toml -j 4`` (folder ``build/signoff/rti_tile``), with the pending rows
``rti_tile:slack`` and ``rti_tile:clocks`` of run ``rti_tile_v8`` still in place: SIGNOFF FAIL, 24 passed. The
failures were those two rows themselves ("nothing fails under the pending row: remove the row") and ``record``
(hold at FF +1.8 ps, recorded -23.4 ps). Every timing item passes:

.. code-block:: text

   setup      SS +13.0 ps (u_project_b/sum_x_q[0] to lead_out[76]), TT +93.9, FF +118.9
   hold       SS +11.7 ps, TT +7.2 ps, FF +1.8 ps (trail_out[150] to trail_out[174]/SI)
   port skew  SS 41.0 ps (lead_q[60], mean 258.1 ps), TT 32.2 ps, FF 27.4 ps; 0 of 1,433 over 44.4 ps
   clock slew 51.4 ps at TT (lead_2[263]), 0 of 4,637 pins over 60 ps
   size       53,770 cells buffers and ties aside (at most 72,000); 71,491 placed, 9,198.4 um2, 51.3% of the core
   routing    371,718 um (M2 89,287, M3 160,159, M4 81,131, M5 38,681, M6 2,460)
   power      25.56 mW at TT (internal 16.10, switching 9.31, leakage 0.156; clock 6.68)
   ir         0.63% on VDD (4.39 mV), 0.60% on VSS
   drc, lvs, coverage (100%, 100%), mutants (100%, 100%), gatesim, equiv, rtl, bench pass

The project's own checks on the same database:

.. code-block:: text

   check_skew rti_tile 6_final slow: insertion 175.5 to 253.2 ps, skew 77.7 ps (limit 100.0): PASS
   check_skew rti_tile 6_final fast: 121.5 to 175.8 ps, skew 54.3 ps (limit 100.0): PASS
   check_scan: chains of 1159, 1159, 1159 and 1160 flops, 0 wrong bits: PASS

With the two pending rows removed (commit ``3b96d2e``), ``signoff run signoff/rti_tile.toml -j 8 --record --out
build/signoff/rti_tile_record``, in a second clone of that commit sharing the same build folder, read:

.. code-block:: text

   SIGNOFF PASS rti_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It wrote ``runs/signoff.csv``. The layout picture ``runs/rti_tile_routed.png`` is of this final database.
