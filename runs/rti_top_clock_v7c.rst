Top clock trial v7c: faster repeaters on the trunk and H-tree
===============================================================

Routed v7 put the tiles' clock pins 594 to 634 ps after the ``core_clk`` port at SS, and the latest register at
1,007.6 ps against the 595 ps insertion target (record ``rti_top_v7``). Its trunk and H-tree repeat an LVT
BUFx16f every 80 um, 16 buffers from the port to a tile pin, at 0.47 ps/um along the trunk. Most of each stage's
37 ps is the cell's own delay: 80 um of M7 is about 6 ps of wire.

We took the stage delay from the SS Liberty tables and the platform's M7 resistance and capacitance, and looked
for the repeater with the least delay per um at its best spacing. The model gave 624 ps at the tile pins for v7's
tree, against 626 ps in v7's clock-tree log.

.. list-table::
   :header-rows: 1

   * - repeater
     - best spacing
     - delay per um at SS (derated)
   * - BUFx16f LVT (v7)
     - 80 um as built
     - 0.51 ps/um
   * - BUFx12f SLVT
     - 120 to 150 um
     - 0.40 ps/um
   * - INVx13 SLVT
     -
     - 0.41 ps/um
   * - BUFx16f SLVT
     -
     - 0.42 ps/um
   * - BUFx24 SLVT
     -
     - 0.45 ps/um (small input stage)

The separate H-tree root buffer stood beside the trunk's last buffer and carried no wire, a stage of about 27 ps
for nothing. The trunk's last buffer is now the root, and the west branch can no longer tap it.

Trial v7c ran the clock-tree stage alone (ORFS ``do-cts``, four threads) on v7's placed database with an SLVT
BUFx12f every 130 um and that root. Figures are placement estimates with M7 clock wires at SS:

.. code-block:: text

   [INFO FLW-0978] top: west end fed from clock_trunk_4 at x 487.4 um, 0.33 ps/um along the trunk, 791.5 ps expected against the array's 801.6 ps
   [INFO FLW-0996] top: west end 763.1 ps, hold register 771.3 ps, array 757.8 ps (461.3 at the pins and 296.5 inside)
   [INFO FLW-0999] top: 10 delay buffers match the west end and the hold register to the array

.. list-table::
   :header-rows: 1

   * -
     - run ``rti_top_v7``
     - trial v7c
   * - tile clock pins (derated)
     - 625.8 ps
     - 461.3 ps
   * - tile clock pins, min to max, derates removed
     - 598.9 to 604.8 ps
     - 441.3 to 447.2 ps
   * - array, pins plus the tile's 296.5 ps
     - 922.3 ps
     - 757.8 ps
   * - west-end registers, derates removed
     - 865.0 to 944.7 ps
     - 698.8 to 778.5 ps
   * - trunk
     - 0.47 ps/um
     - 0.33 ps/um
   * - buffers from the port to a tile pin
     - 16
     - 10
   * - delay buffers for matching
     - 10
     - 10

In v7c a trunk stage is 121 um, about 25 ps in the cell and 16 ps of wire. The port's driving cell in the SDC
costs 32 ps. The column buffer's stage to the tile pins takes 31 ps in the cell and 24 ps of wire, more than the
9 ps that a 73 um stub gives in the model; we have not traced why. Tiles 3 and 12 come 6 ps later than the rest,
because the hold register shares their column's clock net.

The setting went into the flow (SLVT BUFx12f every 130 um, the trunk's last buffer as root). About 26 SLVT
buffers are added, far inside the 28% share.

What remains. Every tile pin is about 1,097 um of path from the port, so at 0.33 ps/um the top's part cannot go
much below 400 ps, and the tile's own tree (238.5 to 320.0 ps, run ``rti_tile_v6``) would have to come down to
about 150 ps for the latest register to meet 595 ps. The latest register by this estimate is at about 780 ps. The
west end's own tree takes 439 ps from the port, through three buffer levels to its clock gates and two or three
after them, or through three balancing delay buffers and six levels for the ungated registers; since it is matched
to the array, making it faster alone would only add matching delay.

Not run: a routed trial, sign-off's extraction of this tree, check-skew-top at SS or FF, any FF figure (the array
side is now SLVT and the west end LVT and RVT, so they may track apart at FF), a wider clock wire (the M6 and M7
width table allows 0.032 um, 0.16 um and wider, and the platform's extraction rules cover 0.032 um only), and any
change to the west end's or the tile's trees.
