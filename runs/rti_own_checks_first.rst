Project checks: first figures
=============================

The project's own checks ran for the first time on the tile's routed database and the top's clock-tree
database (``4_cts``, placement-estimated wires). The top was built on the views of an earlier tile run (v2, views
from that run's clock-tree database), and the skew and flat timing read the routed tile of run v2 or v3 as noted,
so every top figure here is an estimate that the routed top will replace.

Scan shift
----------

``make check-scan-tile`` and ``make check-scan-top`` write the netlist, trace every chain and shift a burst through
each in Icarus with the kit's cell models.

.. list-table::
   :header-rows: 1

   * - level and database
     - chain lengths (flops)
     - result
     - time
   * - tile ``3_3_place_gp`` and ``3_place``
     - 988, 989, 989, 989
     - PASS
     - 15 to 25 s
   * - top ``3_place`` with the tile's ``3_place``
     - array chains 15,808, 15,824, 15,824, 15,824; core chains 6,607 and 6,607; fabric chain 80
     - PASS
     - 96 min
   * - tile ``4_cts`` and ``6_final`` of run v1
     -
     - FAIL: the netlist named 456 nets like instances
     - 4 s
   * - tile ``3_place`` with ``tests/cases/scan_cut_link.sed``
     - chain 0 shifts through 588 cycles, not 988
     - FAIL, as it must
     - 18 s

The name clash is gone from run v3 on (nets get a ``_net`` suffix, and ``final_names.tcl`` renames any left). The
check was not run again on the routed v3 tile before this record.

Pin offsets
-----------

``make check-pin-offset`` on the top's ``2_floorplan``, ``3_place`` and ``4_cts``: 11,346 connections (9,156 hop
pins, 654 turn, 512 bus, 512 ``lsu_in``, 512 ``lsu_out``), total offset 0.000 um, PASS. With
``tests/cases/check_pin_offset_moved_tile.tcl`` (tile 4 moved up one M4 track) it fails with 1,308 hop offsets of
0.048 um, 62.784 um in all. The check compares pin centres; it prints each pin's layer but does not hold pin size
or layer.

Skew and insertion delay
------------------------

``make check-skew-tile`` and ``check-skew-top``, one session a corner, arrivals midway between early and late. At
the top each tile register counts as the top's arrival at its tile's clock pin plus the tile's own insertion.

.. list-table::
   :header-rows: 1

   * - database
     - arrivals (ps)
     - skew (ps)
     - result
   * - tile v1 ``6_final``, SS
     - 232.7 to 354.1, mean 259.2
     - 121.4
     - FAIL (limit 100)
   * - tile v1 ``6_final``, FF
     - 137.0 to 209.0
     - 72.0
     - pass
   * - top ``4_cts``, SS, 76,498 registers
     - 947.2 to 1,105.0, mean 983.7
     - 157.9
     - FAIL (insertion limit 595, skew limit 100)
   * - top ``4_cts``, FF
     - 514.6 to 685.0
     - 170.4
     - FAIL

The tile clock pins see the clock at 714.5 to 721.0 ps at SS, so the top's tree alone takes more than the whole
insertion budget. The top's own flops spread over 142 ps. With ``tests/cases/check_skew_late_register.tcl`` (12
buffers ahead of one register) the tile check fails at 168.7 ps.

Flat timing
-----------

``make flat-timing``: the top's netlist with each tile's netlist and parasitics read by instance, in sta, one
session for each mode and corner (8 to 15 minutes each). Top ``4_cts`` with tile v1 ``6_final``:

.. list-table::
   :header-rows: 1

   * - connection
     - func SS
     - func FF
   * - hops, setup
     - at least 299.4 ps
     -
   * - hops, hold
     - at least 131.8 ps
     - 11 to 12: 56.5 ps, 3 to 4: 62.2 ps, others 71 to 81 ps
   * - turn 7 to 8
     - setup 195.2 ps, hold 281.9 ps
     - hold 165.7 ps
   * - bus, north tile to south tile
     - setup 536.5 ps, hold at least 100.4 ps
     - hold 44.6 ps
   * - ``lsu_in`` to the north tiles
     -
     - hold -3.8 to +0.2 ps (FAIL)
   * - entry into tile 0
     - setup -75.4 ps (``scan_in[0]`` to SI)
     - hold -30.2 ps
   * - whole design
     - setup -271.6 ps (to ``u_tile[8]`` ``hold_q``), hold -136.4 ps (``u_ray_intake`` inputs)
     - hold -30.2 ps

Every hop and the turn hold with at least 56 ps at FF, the two hops across the H-tree's root being the smallest,
as the plan expected. The ``hold`` distribution misses setup at the farthest tiles by 272 ps. In the shift mode the
scan enable misses setup by 111 ns at SS: ``rti_tile`` passes ``scan_en_in`` to ``scan_en_out`` with a plain
assignment, so the flattened design has one buffer driving the enable pins of all 16 tiles, and sta cannot carry
parasitics through the port-to-port net. With ``tests/cases/flat_timing_late_hop.tcl`` (1 ns on one 3 to 4 wire)
the hop fails setup by 505.8 ps.

Not yet run: the flat timing of the routed top, and the skew check on the v3 tile.
