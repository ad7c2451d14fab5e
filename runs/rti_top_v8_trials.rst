Top v8 trials: the top of the present RTL up to global route
===========================================================

The top of commit ``66935a6`` has no routed layout. This record holds its trial from synthesis to global route on
the views of tile v8 (run ``rti_tile_v8``), taken from the tile's global-route database so that the tile's LEF has
the M6 corridor cut: ``make rti_tile-abstract RTI_ABSTRACT_SOURCE=5_1_grt``, the views copied to a folder of their
own, and the top's ORFS flow up to ``grt`` in a work folder of its own with ``RTI_TILE_VIEWS`` pointing there, five
threads, beside the tile's detailed route and ECO.

A first trial, ``rti_top_v8a``, on views from the tile's clock-tree database, read 46,375 overflows in global route (39,197 on M7).
A tile abstract taken before routing has no corridor, since ``tile_abstract.tcl`` cuts it only from a routed
source, and a top database keeps the LEF master that it read at its floorplan. So a top trial must start from
synthesis on a LEF with the corridor, which this one does. The logs of ``rti_top_v8a`` were lost with its machine.
The corridor accounts for only a small part of that overflow: this trial, with it, still reads 39,626 (below).

Flow
----

.. code-block:: text

   synthesis      88,065 cells, 165,223.7 um2 with the tiles and SRAMs (sequential 2.68%)
   [INFO FLW-0941] top: cells 11959.3 um2, SRAMs 6224.4 um2, west end 101.760 um (SRAM columns 100.724, 52% fill 101.653)
   [INFO FLW-0942] top: tiles 122.424 x 152.448 um at pitch 132.288 x 162.432, outline 1186.176 x 324.864 um (3.65:1)
   placement      after legalization wns -13.48 ps, tns -268.67 ps (estimate)
   [INFO FLW-0996] top: west end 742.6 ps, hold register 778.3 ps, array 752.5 ps (512.3 at the pins and 240.2 inside)
   [INFO FLW-0999] top: 9 delay buffers match the west end and the hold register to the array
   [INFO FLW-0962] port window: round 0, 885 port registers of 14968, from -59.0 to 66.7 ps of the mean 742.6 ps at SS; 133 beyond 35.0 ps
   [INFO FLW-0962] port window: round 1, 885 port registers of 14968, from -22.2 to 30.6 ps of the mean 742.5 ps at SS; 0 beyond 35.0 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.       262 endpoints at the start of repair
   [INFO RSZ-0032] Inserted 188 hold buffers.
   clock-tree stage, 34 min: worst setup -100.36 ps, worst hold -20.99 ps (estimate)

Global route (34 min, five threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2288370        302846           13.23%             2 /  0 / 15
   M4             2143410        310128           14.47%             2 /  0 / 14
   M5             1907189        236172           12.38%             0 /  4 / 2095
   M6             1674827        151163            9.03%             2 /  0 / 87
   M7             1428353        161384           11.30%             0 / 18 / 37415
   Total         11902562       1532633           12.88%             6 / 22 / 39626
   [INFO GRT-0018] Total wirelength: 1077057 um

Reading the guides
------------------

An OpenROAD session on the global-route database summed each net's guide lengths on M5 and M7 in 50 um bins.
The heaviest bins are at the east end, x = 1,150 to 1,186 um, which is the turn region: 27,978 um of M7 guides in
the bin at y = 100 to 150 um, 17,784 and 15,926 um in the two bins below it, and 19,073 and 16,141 um of M5. The
nets there are the chain's turn from tile 7 to tile 8 (``tile_trail_in`` of tile 8, about 164 um of M7 each), with
the column clock and hold nets. Only 23 nets have M6 or M7 guides over a tile, 148 guide boxes in all, so the
overflow of v6's hold trunks over the tiles (run ``rti_top_v6``) has not come back. The turn region is still 30 um
wide (``RTI_TURN_WIDTH``), as for routed v7, while the tile is now 152.448 um tall and its east edge carries 359
lead and 320 trail pins. Where in the turn the overflow lies, gcell by gcell, was not read, so the turn's width is
the likely cause but not a shown one.

Paths at global route
---------------------

An sta session on the global-route database (``estimate_parasitics -global_routing``, SS) read:

.. code-block:: text

   setup -204.6 ps  u_vtx_intake/read_pointer_q -> u_vbank1/u_macro/wd_in[64]: the last wire 64.7 fF, 641.6 ps slew,
                    282.5 ps; the SRAM's clock 733.1 ps against the launching register's 879.3 ps
   setup -175.9 ps  ray_data[246] -> u_ray_intake/stage_data_q[246]: an HB4xp67 of the hold pass drives 21.9 fF,
                    344.0 ps with 516.2 ps slew
   of the 40 worst setup endpoints: 20 in the shear divider's position_current, 10 SRAM write data, 10 stage_data
   tns -22,044.8 ps; hold -86.6 ps (u_ray_intake/record_q[490])

Not run: the top's detailed route, ECO, finish and sign-off; the top's views. The work folders are on the machine
only.
