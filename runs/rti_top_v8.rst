Top v8: the present RTL routed, with a 60 um turn region
=========================================================

Run ``rti_top_v8`` builds the top of the present RTL on the views of tile v8 after its second ECO (run
``rti_tile_v8_eco2``) with the turn region widened from 30 to 60 um. It ran in a work folder of its own from
synthesis to global route, with the turn width and the tile views given on the command line, and the folder then
became ``build/rti_top`` for ``make rti_top-from-route``. Eight threads throughout. Commit ``a6c44e0`` carries
the turn width and the turn region's soft blockage.

Where trial v8's overflow lay
-----------------------------

Record ``rti_top_v8_trials`` left the cause of its 39,626 global-route overflows (37,415 on M7) unshown. Its
``route.guide`` was read gcell by gcell (0.57 um gcells, counting the guides that cover each). The M7 demand
peaks in the turn region, in the ten gcell columns next to tile 7's east edge (x = 1,153.08 um): 23 a gcell from
y = 140 to 210 um, and over 12 from y = 80 to 260 um. In one band:

.. code-block:: text

   gcell column x (um)   1153.1  1153.7  1154.3 .. 1155.4  1156.0 .. 1158.2  1158.8  1161.1 .. 1164.0  1177.6 .. 1180.5
   M7 guides a gcell         23      18      10 .. 11          22 .. 23          9       6 .. 10          4 .. 5
   M5 guides a gcell          0       0       0               0                13       9 .. 11          5 .. 9
   (y = 150.5 to 152.2 um; the nets are tile 8's tile_trail_in and tile_lead_in, from tile 7's edge pins)

The tile's east-edge pins are on M6, and every chain net from tile 7 to tile 8 (359 lead and 320 trail bits)
rises to M7 at its pin and runs north beside the edge. M7 has about 6 tracks a gcell after the platform's 25%
adjustment, so the columns next to the edge carry nearly four times their capacity. M3 carried almost none of
these nets. The congestion report, which lists two-dimensional gcells, names none of them (its 24 entries are
horizontal ones in the west end). The overflow was the turn region's width
against the present chain, not the tiles' clock and hold pins.

Turn region 60 um
-----------------

``RTI_TURN_WIDTH`` = 60. The west end stays as wide as its SRAM columns need, so the outline grows by 29 um:

.. code-block:: text

   [INFO FLW-0941] top: cells 11959.3 um2, SRAMs 6224.4 um2, west end 100.800 um (SRAM columns 100.724, 52% fill 71.701)
   [INFO FLW-0942] top: tiles 122.424 x 152.448 um at pitch 132.288 x 162.432, outline 1215.168 x 324.864 um (3.74:1)
   [INFO FLW-0952] top: array from x 103.680, SRAM columns at x 5.184 and 62.592 from y 115.200

The first placement on this outline diverged. Its routability passes read 4,753.6 of routing overflow at the
first pass and 467,110.1 at the second (85% of the bins), lifted the target density to 0.89, and still swung
between 0.68 and 0.75 of density overflow at iteration 3,230, when it was stopped (trial v8's first pass: 1,579.2).
The turn region had no cells in trial v8, and it now holds a soft blockage (``top_rows.tcl``) as the row channel
does. With it the first routability pass read 887.7 and the last 549.5, and placement converged.

Flow
----

.. code-block:: text

   synthesis         88,065 cells, 165,223.7 um2 with the tiles and SRAMs (the same netlist as trial v8)
   placement         after legalization wns -5.86 ps, tns -12.68 ps (estimate; trial v8 -13.48 ps)
   [INFO FLW-0996] top: west end 730.5 ps, hold register 743.2 ps, array 742.2 ps (507.5 at the pins and 234.7 inside)
   [INFO FLW-0962] port window: round 2, 885 port registers of 14968, from -27.1 to 33.7 ps of the mean 731.1 ps at SS; 0 beyond 35.0 ps
   [INFO RSZ-0046] Found 5909 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2415 hold buffers.
   clock-tree stage, 18 min: worst setup -114.64 ps, worst hold -18.08 ps (estimate)

Global route (17 min):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             2107713        222187           10.54%             0 /  0 /  0
   M6             1840541        139387            7.57%             0 /  0 /  0
   M7             1570161        103001            6.56%             0 /  0 /  0
   Total         13176668       1387176           10.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 976131 um

M7's demand fell from 161,384 to 103,001 gcell uses, and the wire from 1,077,057 to 976,131 um.

Paths at global route (an sta session, ``estimate_parasitics -global_routing``, both corners):

.. code-block:: text

   setup -107.2 ps  ray_data[252] -> u_ray_intake/stage_data_q[252]: an HB4xp67 of the hold pass drives the
                    16.1 fF wire from the port, 287.5 ps with 384.8 ps slew
   tns -2,117.3 ps (trial v8 -22,044.8 ps)
   hold -65.2 ps at FF  vtx_data[202] -> u_vtx_intake/beat_q[202]: the capture clock at 632.9 ps against the
                    port budget's reference at 526.6 ps

Setup was not met at global route. The route went ahead because the flow repairs nothing after global routing
(``SKIP_INCREMENTAL_REPAIR``) and these paths are left to the ECO on sign-off's parasitics.

Detailed route
--------------

``make rti_top-from-route`` on eight threads ran the global route again (the same result) and the detailed
route, eight passes in 3 h 48 min at up to 35.9 GB:

.. code-block:: text

   pass      time       violations   (routed v7)
   0         1 h 9 min      37,278      (51,305)
   1         1 h 19 min      4,474       (7,798)
   2         37 min          3,220
   3         24 min            245
   4         5 min              95
   5 to 7    3 min          59, 56, 56

The 56 left are 51 M3 spacing and one end-of-line keep-out between a scan-enable leaf net and VSS, at the M3
landing of a rail via stack (the kind that the ECO takes out), and 4 M6 shorts between chain nets of the turn at
tile 7's and tile 8's east-edge pins.

Sign-off before the ECO
-----------------------

Sign-off's parasitics of the finished database, with its slack, clocks and electrical groups (``signoff run
signoff/rti_top.toml --only parasitics,slack,clocks,electrical``, into ``build/signoff/rti_top_routed``):

.. code-block:: text

   setup/func/SS  -0.1317 ns, ray_data[255] to u_ray_intake/stage_data_q[255]; 49 of 42689 endpoints miss
   hold/func/SS   -0.055068 ns, vtx_data[118] to u_vtx_intake/beat_q[118]; 139 endpoints
   hold/func/TT   -0.075417 ns, lsu_in[199] to u_tile[12]/bus_in[56]; 491 endpoints
   hold/func/FF   -0.099589 ns, lsu_in[225] to u_tile[12]/bus_in[30]; 1476 of 42420 endpoints miss
   setup/shift/SS -0.006407 ns, u_regs/request_index_q[3] to u_regs/u_core/read_data[31]
   slew/func/TT (clock pins) 107.3 ps (at most 60), u_fabric_reset_sync/first_q/CLK; 165 of 15048 pins over
   slew/func/SS   27 pins over; worst u_vtx_intake/_2590_/ENA 0.4698 ns (at most 0.32)

At FF, 487 of the hold misses are ``lsu_in`` into the tiles' ``bus_in`` and 4 are ``scan_in`` into tile 0. The
tile's fast view gives a hold time of 91.7 ps at ``bus_in[30]``, and the path from the port is 30.8 ps. The worst clock pin is on the fabric clock's leaf to the vertex bank 0 SRAM,
which also clocks the fabric reset synchronizer beside the SRAM and ten AHB read-data registers 28 um to the west.
The ECO had left such SRAM leaves alone.

The layout picture of the clock-tree database is ``runs/rti_top_v8_clock_tree.png`` (``make rti_top-image
RTI_IMAGE_STAGE=4_cts``).

ECO begun, databases lost
-------------------------

``make rti_top-eco RTI_CORES=12`` with ``RTI_TOP_ECO_SPEF_DIR`` at the parasitics above, at commit ``2ffb18b``
with one comment changed. Its repair session (``5_4_eco``) ended; its log read, in ps at SS unless marked:

.. code-block:: text

   before repair         setup -130.2, hold -99.6 (FF)
   clock rematch         0 of 1 delay buffer taken out; west end 745.6, array 815.7
   port window           885 port registers from -46.6 to 32.3 of the mean 745.5; 12 beyond 35
   clock-pin slew        34 leaf nets; clknet_2_3__leaf_fabric_clk_regs (126.8): 10 AHB registers to a new BUFx8,
                         the SRAM branch of u_vbank0 behind a new BUFx16f; three core leaves' drivers to BUFx16f
   repair_design         14 slew violations: 9 cells resized, 6 buffers
   repair_timing         59 setup endpoints, worst +5.2 after 49 resizes (8 up, 41 threshold voltage) and 8 pin swaps
   hold at the pins      6,054 delay buffers at 1,977 endpoints; 3 left: u_tile[0]/scan_in[0] -10.3 (FF) with
                         setup at 14.5 after 5 stages, u_tile[0]/scan_in[3] +4.0 after 7, u_tile[12]/index_in[0]
                         +2.4 (RSZ-3017: no buffer at the driver's pin nor half way)
   after hold            setup -5.5, hold -10.3 (the session's estimates)
   supply via stacks     51 taken out; 10,793 nets touched; every signal wire destroyed (102,988 nets)
   global route          0 overflow, 992,183 um, 2 min 40 s

At ``scan_in[0]`` the delay buffers that hold needs at FF cost more than the func mode's 400 ps input budget
leaves for setup at SS, so the ECO stops with hold unmet there.

The ECO's detailed route (``eco_route.tcl``, twelve threads) read 37,253 violations after its first pass, at
34 GB. During its second pass the machine was replaced, and every database of the run was lost with it: the
routed database above, the ECO's, and sign-off's parasitics. No routed database free of violations, netlist, GDS,
SPEF, LVS, equivalence, netlist simulation, sign-off or view of this top exists.
