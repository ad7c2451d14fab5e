Tile: routed run v5, its sign-off and its ECO
==============================================

Run v5 of ``rti_tile`` started again from the clock tree of run v4's placed database (commit ``6b72cdb``, eight
threads). Over v4 (``rti_tile_v4_signoff``) it changes three things:

- an M6 corridor over the clock and hold pins, kept free of the tile's wiring and cut out of the abstract's M6
  obstruction, so that the top can reach the pins on M7 (``rti_top_corridor``);
- SLVT delay stages for the port clock offset (``BUFx2_ASAP7_75t_SL``, 1.73 times slower at SS than at FF in the
  library, against 1.91 for the RVT stage of v4);
- a setup margin of 20 ps after the tree, since v4 read +14.2 ps in the flow and -5.3 ps at sign-off.

.. code-block:: text

   [INFO FLW-0985] tile: round 5 delayed 3 of 159 output port flop groups, target 188.1 ps at FF
   [INFO FLW-0982] tile: 647 output port flops and 644 input port flops, 611 delay stages, offset 35.7 ps at FF
   [INFO FLW-0986] tile: port registers at FF from 22.1 ps before to 21.6 ps after their mean of 175.0 ps
   [INFO FLW-0986] tile: port registers at SS from 42.9 ps before to 42.9 ps after their mean of 349.5 ps
   [INFO RSZ-0032] Inserted 4580 hold buffers.               4_1_cts (17 min)
   worst slack max 12.09, worst slack min 8.60
   [INFO FLW-0908] tile corridor: M6 kept free over x 51.852 to 57.852 um, window 67.896 to 68.584 um high
   [INFO RSZ-0032] Inserted 116 hold buffers.                5_1_grt (14 min)
   [INFO DRT-0199] Number of violations = 0.  peak 18.2 GB  5_2_route (26 min)
   Design area 7617 um^2 53% utilization.                    6_report (3 min)
   [INFO FLW-0916] tile abstract: M6 obstruction cut at x 51.852 to 57.852 um; 4 M6 shapes in the corridor, all in the window

Sign-off before the ECO
-----------------------

``signoff run signoff/rti_tile.toml --record -j 3``, every check, 37 minutes, beside the top's detailed routing
(``build/signoff/rti_tile_v5``):

.. code-block:: text

   SIGNOFF FAIL rti_tile (not signed off): 23 passed; failed: electrical; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - check
     - v4
     - v5
   * - slack
     - setup -5.3 ps at SS (6 endpoints); hold +0.05 ps at FF
     - setup +14.6 ps at SS; hold -8.5 ps at FF on 11 of 7,913 endpoints (-19.7 ps in all), each from an input
       port: ``index_in[3]`` to ``index_out[3]``, ``bus_in[10]`` to ``bus_out[10]``, ``trail_in[273]``
   * - clocks
     - port registers 75.1 ps from the mean at SS, 52.4 ps at TT (limit 44.4 ps)
     - 61.6 ps at SS (551 of 1,362 over), 46.9 ps at TT (14 over); FF within
   * - electrical
     - PASS
     - slew 336 ps at SS at ``scan_en_branch_12/A`` and 326 ps at ``scan_en_branch_10/A`` (limit 320 ps): the
       scan-enable root at the west edge drives fourteen branch buffers over the whole tile
   * - every other check
     - PASS
     - PASS; ``drc`` on 36 of 154 windows, 11,021 stock markers not judged

Figures (``runs/signoff.csv``): 59,106 placed cells, cell area 7,559 um2, utilization 52.7%, wire 293,793 um,
541,349 vias, 0 DRC violations; power 25.1 mW at TT at the workload (15.9 internal, 9.1 switching, 0.11 leakage;
clock 6.7); IR drop 0.31% (2.17 mV, static); coverage 100% of lines and branches; mutants all killed.

Port registers, routed, by group
--------------------------------

Mean arrivals of the port flop groups on the routed database, extracted, derates off, one corner a session:

.. code-block:: text

                  v4 FF    v4 SS    v5 FF    v5 SS
   lead_in        149.3    248.8    148.4    247.4
   lead_out       188.0    326.8    186.3    311.7
   offset          38.7     78.0     37.9     64.3     (SS over FF: 2.02 in v4, 1.70 in v5)
   latest         196.8    341.6    195.5    325.1

The offset at SS fell from 78.0 to 64.3 ps, and the window at SS from 75.1 to 61.6 ps at sign-off, which counts
5% of on-chip variation as well. Routed, the offset came out at 37.9 ps at FF where the tree stage aimed at 31;
even at 31 ps and a ratio of 1.70 the groups' own spread at SS (about 23 ps each) leaves the window about 10 ps
over. Closing it needs either an offset made in wire, whose delay does not grow at SS, or output port flop groups
leveled among themselves; this is open.

The project's own checks on ``6_final``: skew 101.5 ps at SS (limit 100, fail; latest ``trail_out[167]``, an output
port flop) and 60.1 ps at FF; insertion mean 263.5 ps at SS and 157.0 ps at FF (limit 595).

ECO
---

``make rti_tile-eco`` (``tile_eco_hold.tcl``, ``tile_eco.tcl``). The flow's own sessions read the SDC before the
parasitics, so their port budgets count from another reference register, and they read -68 to -88 ps of hold at
``index_out[3]`` where sign-off read -8.5 ps. A session with the fast libraries alone, sign-off's FF parasitics and
the SDC read after them gave the same 11 endpoints and the same -8.5 ps as sign-off. The ECO then:

.. code-block:: text

   [INFO FLW-0918] eco: 11 endpoints under 5.0 ps of hold at FF alone, worst -8.5 ps
   [INFO FLW-0930] eco: 7 of 14 loads of scan_en_root_net moved behind a buffer at 83.88 69.14 um
   [INFO FLW-0926] eco: 12 hold buffers at 11 endpoints
   [INFO FLW-0965] eco: 69 nets routed again

``repair_design`` was tried first for the slew and stopped on a net whose global route it could not rebuild
(``RSZ-0074``). Two runs of the stage were ended by the kernel (out of memory) in their detailed route while the
top's detailed routing held 40 GB. A third, with eight threads beside the top's second routing try, reached the
end of detailed routing and then crashed (signal 11) after ``checkConnectivity break`` on 642 nets, far more
than the 69 whose wires it had removed. So the ECO stage has no result; the routed v5 database, its GDS and its
views are unchanged, and the hold, slew and window misses above stand. The cause of the broken nets has not been
proven. That run began with a fresh global route of the whole routed tile; the stage now follows the ECO round
of the kit's closing notes instead: the incremental global route starts from the routed wires, and the touched
nets lose their wires before it ends. A fourth run in that form was ended by the memory limit again. A fifth,
after the top's routing had ended, stopped the same way as the third: ``checkConnectivity break`` on 646 nets as
the detailed router read the database, then signal 11. So the breaks do not come from the fresh global route. The notes' fallback, routing every signal net again from the kept
guides (about 20 minutes at this size), has not been tried either.

The project's checks on ``6_final`` (v5, before any ECO): ``check_floorplan`` PASS, 59,106 cells, SLVT 10.1%
(5.1% in v4: the delay stages and the larger setup margin), scan flops 3,955 on four chains of 988 to 989,
utilization 52.7%; the scan shift simulation passes through every chain (``check-scan-tile``, 10 s).

The layout picture ``runs/rti_tile_routed.png`` is of this database (``make rti_tile-image RTI_IMAGE_STAGE=6_final
RTI_IMAGE_TAG=routed``).
