Top: why global routing overflowed over the tiles, and the M6 corridor
======================================================================

Run ``rti_first_full_pass`` ended global routing of the top with 40,657 overflow, 33,496 of it on M7, and 3,065
grid cells with no horizontal capacity on the last steps to the tiles' clock and hold pins. This record gives the
experiments that found the cause and the fix that followed (commit ``6b72cdb``).

Reading the congestion report and the guides
--------------------------------------------

Every clock column net (``clock_column_K_1_net``) had about 191 grid cells of horizontal overflow, at the height of
the tiles' centre pins (y = 73.5 um in the south row, 221.7 um in the north row). The guides of the first pass had
no M7 segment over any tile's interior at all: summed over the whole route guide, M7 ran 75,945 um outside the
tiles and 0 um inside them, while M2 to M6 ran 5,041 um inside them. The stubs to the centre pins came in
sideways on M3 to M5 from the column channels, through the tiles' obstructions.

Small global routes on the clock-tree database
----------------------------------------------

Each of these read the top's clock-tree database, removed every signal net but the ones named, and ran
``global_route`` with the flow's layer adjustments (26 s each, one thread):

.. list-table::
   :header-rows: 1

   * - nets
     - tile view
     - result
   * - three clock and hold nets
     - abstract as written (one M6 obstruction over the whole tile)
     - overflow 867; no M7 used; the stubs cross tile interiors on M2 to M6
   * - one new two-pin net, row channel to the south strip, over the middle of tile 1
     - as written
     - a 55 um detour on M3 through the column channel, no M7
   * - the same net, with ``set_global_routing_layer_adjustment M7 0``, ``grt::set_macro_extension 0``
     - as written
     - unchanged
   * - the same net
     - the abstract without its M6 obstruction
     - straight down on M7 over the tile
   * - the 15 clock and hold nets of all 16 tiles
     - M6 obstruction cut around a 6 um corridor on the tile's centre line
     - overflow 0; every stub runs straight on M7 from the row channel to its pin

So the global router takes M7 as blocked wherever the tile's abstract has an M6 obstruction. The tile routes up to
M6 and its abstract (``write_abstract_lef -bloat_occupied_layers``) covered the whole tile with one M6 rectangle.

Fix
---

The tile keeps M6 free of its own wiring in a 6 um corridor along its vertical centre line, over its whole
height, with a window around the two pins (``tile_corridor.tcl``, routing blockages made before the tile's global
route). The abstract cuts its M6 obstruction in two beside the corridor (``tile_abstract_corridor.tcl``), after
checking every M6 shape of a signal net in the corridor: any shape outside the window, or of a net other than the
clock and hold nets, stops it. On the routed tile v4, which had no corridor, that check was seen to fail
(``FLW-0914``: M6 shapes of 16 nets in the corridor). On the routed tile v5 it passed with 4 shapes, all in the
window (``FLW-0916``).

With that abstract, the full top routed globally with no overflow (run ``rti_top_v2``):

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       2287829    356378    15.58%     0 /  0 /  0
   M3       2526011    391736    15.51%     0 /  0 /  0
   M4       2157379    273647    12.68%     0 /  0 /  0
   M5       1941274    213102    10.98%     0 /  0 /  0
   M6       1674031    141388     8.45%     0 /  0 /  0
   M7       1442095     97426     6.76%     0 /  0 /  0
   Total   12028619   1473677    12.25%     0 /  0 /  0
