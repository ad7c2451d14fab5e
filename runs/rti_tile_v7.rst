Tile v7: the faster clock tree through detailed route
=====================================================

Run ``rti_tile_v7`` takes tile v6's placed database through the clock-tree stage, global route and detailed
route with the clock settings of record ``rti_tile_clock_v7`` (SLVT leaves of 30 flops, SLVT clock gates, delay
stages on at most 8 flops), in a work folder of its own on four threads, with the flow's repair after the tree
this time. It ran beside the top's ECO route and sign-off.

.. code-block:: text

   [INFO FLW-0982] tile: 647 output port flops and 644 input port flops, 365 delay stages, offset 31.0 ps at FF
   [INFO FLW-0990] tile: 30 steps, 600 internal leaf groups delayed a stage; port registers from -40.6 to 41.3 ps of the mean at SS
   [INFO FLW-0986] tile: port registers at SS from 39.7 ps before to 42.2 ps after their mean of 264.7 ps
   [INFO RSZ-0032] Inserted 1801 hold buffers.
   detailed route, passes 0 to 6: 10798, 1405, 874, 18, 3, 3, 0 violations (50 min, 17.2 GB)

.. list-table::
   :header-rows: 1

   * -
     - run ``rti_tile_v6``
     - run ``rti_tile_v7``
   * - port registers' mean clock arrival at SS (the stage's estimate)
     - 345.0 ps
     - 264.7 ps
   * - hold buffers from the clock-tree stage's repair
     - 4,109
     - 1,801
   * - setup after global route's repair (estimate)
     - met with its 20 ps margin
     - +2.2 ps, short of the 20 ps margin
   * - detailed-route violations
     - 0
     - 0

Not run: the tile's ECO, finish, sign-off, its views, and the top on them. The database is in the work folder only.
