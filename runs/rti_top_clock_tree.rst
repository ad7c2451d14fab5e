Top: clock tree from the west edge to the tiles
================================================

The top's ``core_clk`` tree is built in three parts (``flow/scripts/top_cts_setup.tcl`` and ``top_cts.tcl``).
Before the tree builder runs, the 16 tile clock pins, the four SRAM clock pins and the hold register's clock pin
are taken off ``core_clk``. The builder then makes the registers' tree at the west end. After it, the script
places a trunk of ``BUFx16f`` from the clock port along the row channel to the middle of the array, and an
H-tree from there: one line to each half, one to each column pair, one to each column, each column's last buffer
in the row channel at the column's centre, driving the south and north tile of that column with two stubs of
half a row pitch. Each SRAM takes the ungated leaf that clocks the flop nearest its clock pin, and the hold
register takes its column's net. Delay buffers (``BUFx4_ASAP7_75t_R``) then bring the west end and the hold
register level with the tiles' registers, which see the clock at the tile pin plus the tile's own insertion
delay from its slow view.

The first attempt put every H-tree buffer on the first row segment at the channel's height, 60 um into the west
end, and the arrival at the tile pins read 2,033 ps. The buffer placement now takes the nearest row segment to
each point. Repeaters every 120 um of ``BUFx12f`` gave 60 ps a stage; at 80 um with ``BUFx16f`` a stage takes
about 42 ps at SS, most of it the buffer's own delay at 0.63 V.

.. code-block:: text

   [INFO FLW-0996] top: west end 452.2 ps, hold register 749.5 ps, array 1064.1 ps (759.4 at the pins and 304.7 inside)
   [INFO FLW-0996] top: west end 1071.7 ps, hold register 1070.3 ps, array 1068.3 ps (763.6 at the pins and 304.7 inside)
   [INFO FLW-0999] top: 29 delay buffers match the west end and the hold register to the array

Figures at SS from the placed-wire estimate (tile view from the tile's clock-tree database):

.. list-table::
   :header-rows: 1

   * - point
     - mean arrival (ps)
   * - tile clock pins
     - 764
   * - tile registers (pins plus 305 inside)
     - 1,068
   * - west-end registers after matching
     - 1,072 (spread about 1,000 to 1,200)
   * - hold register
     - 1,070

So the insertion delay is about 1,070 ps at SS against the specification's 595 ps, and the west end's own
tree spreads its registers over about 200 ps, against a skew target of 100 ps for the whole domain. The path
from the west edge to the farthest tile is about 1,100 um, which at the repeated line's 0.45 ps/um is some
500 ps before the tile's own 300 ps. Both stand as open misses. Shorter tile trees, the trunk on M7 with a
non-default rule, and a west-end tree without the builder's latency balancing across 78 gated branches (it
added 27 delay buffers at its root) are the next steps.

Hold at the top's input ports: the port budgets count from the mean arrival of the registers, so an input's
earliest arrival at FF is that mean with the 0.95 derate, and a register clocked later than the mean, with the
1.05 derate on its own path, needs hold delay. With about 560 ps of insertion at FF the derates alone take
some 55 ps. Repair after the tree found 12,194 endpoints with hold violations, the worst -138 ps at
``u_vtx_intake/beat_q``.
