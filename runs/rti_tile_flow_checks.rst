Tile: flow through global placement and its checks
==================================================

CI takes ``rti_tile`` through global placement and holds the result to its constraints, its supplies and the
floorplan and scan targets (``make flow-ci``). On 8 threads the stages took:

.. list-table::
   :header-rows: 1

   * - stage
     - time (m:s)
   * - canonicalize and synthesis (Yosys, clock gates)
     - 2:33
   * - netlist to database, scan swap
     - 0:22
   * - floorplan, outline from area, repair
     - 1:20
   * - macros, taps, grid and pins
     - 0:42
   * - global placement, port buffers, scan stitch
     - 4:07
   * - check_place, both modes
     - 0:47
   * - check_floorplan
     - 0:15
   * - total
     - 10:06

On the first full pass the unconnected-supply check failed at once: the port buffers, the timing-driven
rebuffering and the scan chain buffers all came after the grid and had no supply net.

.. code-block:: text

   FAIL: supply pin place22370/VDD is not on a POWER net
   FAIL: 25452 more supply pins are not on a supply net

The stitch hook and the later repair hooks now end with ``global_connect``, and both checks pass:

.. code-block:: text

   check_place 3_3_place_gp.odb with rti_tile.func.sdc: PASS (0 macros)
   check_place 3_3_place_gp.odb with rti_tile.shift.sdc: PASS (0 macros)
   check_floorplan rti_tile 3_3_place_gp.odb: 52457 cells, SLVT 0.5%, 3955 scan flops on chains
     core_clk {988 989 989 989}, utilization 48.7%, outline 109.704 x 136.704 um, 784 pins checked

Each check was seen to fail on a bad input kept in ``tests/cases/``. A bus pin moved by one M5 track:

.. code-block:: text

   make -f flow/flow.mk check-floorplan-tile RTI_CASE=tests/cases/check_floorplan_moved_bus_pin.tcl
   FAIL: bus_out[5] is not on the south edge below bus_in[5]
   FAIL: bus_in[5] at 18.54 um does not mirror bit 58 at 91.212 um
   FAIL: bus_in[58] at 91.212 um does not mirror bit 5 at 18.54 um
   check_floorplan rti_tile 3_3_place_gp.odb: FAIL (3)

An SDC that leaves ``bus_out`` without delays and names a port the tile does not have:

.. code-block:: text

   RTI_CHECK_SDC=tests/cases/check_place_unconstrained.sdc (check_place.tcl through make run)
   FAIL: constraint matches nothing: port 'hold_in' not found.
   FAIL: check_setup found unconstrained endpoints or other setup faults (listed above)
   check_place 3_3_place_gp.odb with check_place_unconstrained.sdc: FAIL (2)

Not covered by these runs: an illegal macro, since the tile has none (the same check runs on the top), and
``signoff run --early``, whose configuration is not in the tree yet.
