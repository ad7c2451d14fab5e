Tile: routed run v3 and its sign-off
====================================

Run v3 of ``rti_tile`` started again from the floorplan with three changes over the first routed run: the scan
enable's own buffer tree (``scan_enable_tree.tcl``) ahead of the clock tree, the port flop offset taken between
group means with the input port flops one buffer up the tree (``rti_tile_port_offset``), and net names kept apart
from instance names. The hold margin of the flow is 6 ps.

.. code-block:: text

   [INFO FLW-0942] scan enable: root, 13 branch and 215 leaf buffers
   [INFO FLW-0987] tile: 644 of 644 input port flops one buffer up the tree
   [INFO FLW-0985] tile: 2 delay stages on 151 leaf nets, output port flops 31.1 ps after input port flops at FF
   [INFO RSZ-0032] Inserted 4052 hold buffers.
   worst slack max -0.27                                   4_1_cts
   worst slack min 5.51
   worst slack max -10.33, tns max -92.63                  6_report
   Design area 7597 um^2 53% utilization.

``signoff run signoff/rti_tile.toml``, every check, four jobs, 22 minutes (``build/signoff/rti_tile``):

.. code-block:: text

   SIGNOFF FAIL rti_tile (not signed off): 23 passed; failed: slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - first routed run (v1)
     - v3
   * - equiv, rtl, structure, crossings, parasitics
     - could not read the netlist
     - PASS
   * - gatesim
     - FAIL (assertion before reset, netlist names)
     - PASS, 6 of 6
   * - power, ir
     - could not read the netlist
     - PASS, 24.9 mW; static drop within the tile's 0.75%
   * - drc, lvs, routing, grid, placement, size
     - PASS
     - PASS (11,105 stock markers in 14 rules not judged)
   * - bench, coverage, mutants
     - PASS
     - PASS (100% of lines and branches)
   * - slack
     - setup -13.8 ps, hold -3.5 ps; shift mode -41.6 ns on the bare scan enable
     - setup -10.3 ps at SS (25 endpoints), hold -23.2 ps at FF (166 input port flops)
   * - electrical
     - 5,499 pins over the slew limit, 4.7 pF on ``scan_en_in``
     - 1,638 pins over the slew limit, all behind tie cells; no port buffer on the enable feedthrough
   * - clocks
     - port registers 95 ps from the mean at SS
     - port registers 81.5 ps from the mean at SS (limit 44.4 ps); clock-pin slew 268 ps at TT on 509 pins
   * - record
     - no row in ``runs/signoff.csv``
     - no row in ``runs/signoff.csv`` (a run with ``--record`` writes it)

What the remaining misses come from:

- The 1,638 slow pins sit behind single tie cells that each drive the constant inputs of a partial-product
  generator, up to 289 pins on one ``TIEHIx1``. Synthesis maps constants with ``hilomap -singleton``, and nothing
  later splits those nets. The same pins were in the first run's count under the scan enable's 3,960.
- Moving the input port flops one buffer up the tree put them on nets that also drive leaf buffers, with slews of
  up to 268 ps at TT, and at FF some of them then arrive later than before. The offset needs a branch of the tree
  for each set of port flops instead.
- The hold misses at FF are input paths whose capture flops arrive later than the mean after extraction; repair
  after routing has not been run.
