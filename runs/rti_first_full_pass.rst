First full pass: the top on tile run v4
=======================================

Both levels were built from synthesis on a new machine in one session, with commit ``e63835a`` and the fixes
after it. The tile went to GDS (run ``rti_tile_v4_signoff``). The top was built on the tile's views in a copy
of their own:

- Floorplan and placement first ran on views written from the placed tile (``3_place``). Those views carry a
  clock insertion of 2,887 ps at SS, because the placed tile has no clock tree, and the top's clock tree stage
  stopped (``FLW-0997``: the hold register could not be matched to an array at 4,081 ps). That try was dropped.
- The top was then built again from its floorplan on views written from the tile's clock-tree database
  (``4_cts``, insertion 298.6 ps at SS, 174.3 ps at FF, estimated parasitics). The routed tile's views, written
  later, give 286.1 ps at SS and 168.7 ps at FF.

Eight threads; synthesis 4 min, floorplan 1 min, global placement 10 min, repair and detailed placement 4 min,
clock tree 16 min, global route 12 min.

.. code-block:: text

   107027 cells                                              1_2_yosys (macros and tile instances included)
   [INFO FLW-0941] top: cells 13649.4 um2, SRAMs 6224.4 um2, west end 131.136 um (SRAM columns 100.724, 52% fill 131.023)
   [INFO FLW-0942] top: tiles 109.704 x 136.704 um at pitch 119.616 x 146.688, outline 1114.176 x 293.568 um (3.80:1)
   [INFO FLW-0952] tie cells: 23 nets over 8 loads (worst 337) split with 309 new cells
   [INFO FLW-0996] top: west end 467.5 ps, hold register 739.5 ps, array 1047.2 ps (748.6 at the pins and 298.6 inside)
   [INFO FLW-0996] top: west end 1057.3 ps, hold register 1069.4 ps, array 1060.7 ps (762.1 at the pins and 298.6 inside)
   [INFO FLW-0999] top: 28 delay buffers match the west end and the hold register to the array
   [INFO RSZ-0046] Found 7256 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 340 hold buffers.                650 s
   worst slack max -61.29, worst slack min -29.44            4_1_cts

Global route (``-allow_congestion``), final congestion report:

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M4       2157379    299286    13.87%     1 /  0 / 3034
   M5       1941274    209091    10.77%     1 /  4 / 4099
   M6       1575695    141107     8.96%     1 /  1 / 28
   M7       1263926    132086    10.45%     0 / 18 / 33496
   Total   11752114   1488611    12.67%     3 / 23 / 40657
   [INFO GRT-0018] Total wirelength: 1076608 um

The congestion report lists 3,177 cells of the routing grid, 3,065 of them horizontal with no capacity at all:
the last steps of the H-tree's column stubs (``clock_column_*_1_net``, about 195 cells each) and of seven other
nets onto pins at the tiles' centres, where no horizontal layer is free over a tile.

Detailed routing started against that overflow and was stopped after its first pass (37 minutes, peak 39.6 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 78750.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    617      0    828      0   1768      0   3189      0
   EOL                  0   2180      0    594      0    257      0    308      0    599      0     33
   Metal Spacing      256    973      0   4054      0    330      0    564      0   1203      0    289
   Recheck             34   8684      0   6324      0   2184      0    567      0    181      0     76
   Short                0   3408    108   1605     46    788     78   1542     76   3253    401   4035
   eolKeepOut           0  12129      0   1669      0   1194      0   2091      0   9014      0   1185

The top therefore has no routed database, no GDS, and no ``signoff run`` of its own in this pass; IR and power at
the top, the pin-offset check on a routed top and flat timing with routed top parasitics have no figures. Detailed
routing should start again only once global routing ends without overflow: the pins at the tiles' centres need a
route the global router can see (a pin on M7, or a stub layer kept free over the tile), and the M7 demand over
the array needs reading on the congestion map.

The project's own checks on the top's clock-tree database (``4_cts``), with the routed tile v4 for the tiles'
insides:

.. code-block:: text

   check_floorplan rti_top 4_cts.odb: 126373 cells, SLVT 0.8%, 13294 scan flops on chains core_clk {6607 6607}
     fabric_clk 80, utilization 45.7% of 49731 um2, outline 1114.176 x 293.568 um, 9810 hop pins checked: PASS
   check_pin_offset 4_cts.odb: total 11346 connections, offset total 0.000 um: PASS
   check_skew rti_top 4_cts slow: 76498 registers, insertion 936.7 to 1092.5 ps (limit 595.0), skew 155.8 ps
     (limit 100.0); west-end flops 957.0 to 1092.5 ps; tile clock pins 713.1 to 719.5 ps: FAIL
   check_skew rti_top 4_cts fast: insertion 512.6 to 671.8 ps, skew 159.2 ps; tile clock pins 471.0 to 475.0 ps: FAIL

The layout picture of the clock-tree database is ``runs/rti_top_clock_tree.png``.

Flat timing
-----------

``make flat-timing`` on the top's clock-tree database (parasitics estimated from placement) with the routed
tile v4 (extracted parasitics) in every tile, read by instance. Functional mode, SS (``flat_timing_func_slow``,
about 17 minutes and 16 GB in sta on one thread):

.. code-block:: text

   hop 3->4          setup   338.1 ps  hold    79.6 ps
   hop 11->12        setup   350.1 ps  hold    67.6 ps
   hops (others)     setup   360.6 to 371.7 ps, hold 90.1 to 105.9 ps
   turn 7->8         setup   227.5 ps  hold   254.3 ps
   entry ->0         setup   -80.6 ps (scan_in[0] -> u_tile[0]/trail_q[0]$_DFFE_PP_/SI)
   lsu_in ->15..8    setup    -3.7 to 6.2 ps (three columns below zero), hold at least 113.6 ps
   bus 15->0 ...     setup   544.0 ps, hold 109.3 ps; bus ->lsu_out setup at least 331.2 ps
   hold into 0..15   data 1,160.3 to 1,308.4 ps, capture clock 1,050.0 to 1,138.0 ps; spread 148.0 ps and 88.0 ps
   FAIL: design: setup slack -235.7 ps at u_tile[8]/hold_q$_DFF_P_/D
   FAIL: design: hold slack -6.2 ps at u_ray_intake/query_tag[10]$_DFFE_PP_/D
   FAIL: 1 drivers have parasitics on part of their net only, such as {scan_en to scan_en_root/A}
   flat_timing func slow: FAIL (7)

Functional mode, FF (``flat_timing_func_fast``):

.. code-block:: text

   hop 3->4          setup   574.5 ps  hold    25.8 ps
   hop 11->12        setup   580.2 ps  hold    20.0 ps
   turn 7->8         setup   508.9 ps  hold   157.9 ps
   entry ->0         hold    -28.2 ps (u_launch/edge_3_q[8]$_DFFE_PN_/QN -> u_tile[0]/trail_q[282]$_DFFE_PP_/D)
   lsu_in ->15..8    hold     10.6 ps and more
   hold spread       data   166.0 ps, capture clock    46.0 ps over 16 tiles
   FAIL: design: hold slack -39.2 ps at hit_data[52]
   FAIL: entry ->0: hold slack -28.2 ps
   flat_timing func fast: FAIL (3)

The hold request still misses setup at the far tiles, by 235.7 ps at tile 8. The entry into tile 0 misses setup
at SS on its scan input and hold at FF from the launcher. Three LSU input columns miss setup by up to 3.7 ps at
SS. The hops that straddle the root hold with the least margin, 20.0 ps and 25.8 ps at FF, as the plan expected.
The scan enable's port net on this database still has the name that the final netlist fixes, so its parasitics
are only partly read. The shift-mode sessions had not finished when this record was written.
