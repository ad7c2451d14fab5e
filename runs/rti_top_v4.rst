Top v4: synthesis with register names kept, on the views of tile v6, to global route
====================================================================================

Run ``rti_top_v4`` is the top's flow from synthesis to global route (ORFS ``grt``; synthesis and floorplan at
commit ``a06cd76`` on four threads, the rest at ``bd3aa61`` on six), in the tile experiment's work folder, beside
the tile's sign-off runs. Synthesis takes ``read_slang --no-implicit-memories`` (run ``rti_top_rtl_names``): 107,038 cells.
Synthesis and floorplan ran before the tile's views were final; the LEF of run v6 is the same text as run v5's,
so the floorplan stands, and placement, clock tree and global route ran again on run v6's views. Placement took
23 minutes, the clock tree 12, global route 10 (5.1 GB).

.. code-block:: text

   [INFO FLW-0996] top: west end 1155.7 ps, hold register 1169.1 ps, array 1156.8 ps (860.3 at the pins and 296.5 inside)
   after the clock tree:  worst slack max -81.46   worst slack min -110.87   (estimates; run v2: -61.29 and -29.44)
   global route: 12.56% of the resources used, no overflow (run v2: 12.25%)

The array's clock reaches the tiles' pins about 98 ps later at SS than in run v2 (860.3 ps against 762.1 ps), so
the H-tree to the tiles is longer here, and the estimated hold is 81 ps worse; neither has been looked into. The
database (``5_1_grt.odb``) is kept in ``build/rti_top`` for the detailed route, which takes about 2 h 12 min and
43 GB on this machine with nothing beside it (run ``rti_top_v2``). No detailed route, sign-off or own check has run
on it.
