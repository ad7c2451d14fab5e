Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and the setup
uncertainty, in ps. Columns that a stage does not reach are left empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``rti_tile_slvt_and_placed_repair`` (first)
     - tile
     - detailed placement
     - -90.1
     - -4,805
     -
     -
     -
     - 6,524 synthesized
   * - ``rti_tile_slvt_and_placed_repair`` (second)
     - tile
     - detailed placement
     - -2.3
     - -15.2
     -
     -
     -
     - 109.704 x 136.704 outline
   * - ``rti_tile_flow_checks``
     - tile
     - global placement and checks
     -
     -
     -
     -
     -
     -
   * - ``rti_top_bench_first``
     - top
     - RTL testbench
     -
     -
     -
     -
     -
     -
