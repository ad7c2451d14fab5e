Tile: port flop offset on the clock tree
========================================

A hop runs from an output port flop of tile k across a 10 um channel to an input port flop of tile k+1. The
channel holds no cells, so the top cannot repair hold there, and the plan gives each hop its margin inside the
tile: the input port flops are clocked at least 30 ps before the output port flops at FF. Sign-off also holds
every port register within 5% of the period (44.4 ps) of the mean clock arrival, at every corner. The two pull
against each other at SS, where the same buffers are slower.

The hook ``flow/scripts/tile_cts.tcl`` runs after the tree is built and before repair. It finds the output port
flops by tracing each ``lead_out``, ``trail_out``, ``index_out`` and ``reset_out`` back through buffers, and the
input port flops by tracing the inputs forward. A flop in both sets (reset, index) stays on the tree, as do the
bus flops.

.. list-table::
   :header-rows: 1

   * - run
     - method
     - offset at FF
     - result
   * - v1
     - three ``BUFx2_ASAP7_75t_R`` ahead of the output port flops of each leaf net
     - mean 16 ps; the earliest output port flop 12 ps before the latest input port flop
     - 7,157 hold buffers at a 15 ps margin; sign-off port window missed by up to 95 ps at SS
       (``rti_tile_first_routed``)
   * - v2
     - stages added until the earliest output port flop is 35 ps after the latest input port flop
     - 37.8 ps worst case, after six stages (the bare tree had the two sets overlapping by 29.5 ps)
     - 4,310 hold buffers at a 6 ps margin; six stages put the output port flops about 100 ps after the mean at SS
   * - v3
     - input port flops one buffer up the tree, then stages until the group means are 30 ps apart
     - 31.1 ps between the means after two stages (4.9 ps with the inputs moved and no stage)
     - to be judged by sign-off's port window

The first attempt at v2 counted the reset and index flops in both sets, so every stage moved the latest input
with the earliest output and the offset fell from -37.9 to -53.0 ps over eight stages before the hook stopped.

The spread of the bare tree is the limit. At FF the tile's registers arrive between 164 and 238 ps, and each set
of port flops spreads over about 22 ps, so a worst-case offset of 30 ps costs more than the window allows at SS.
A tree with a separate, shallow branch for each set of port flops is the next step.
