Top: placed timing within the period
====================================

The first top placement read WNS -2,558 ps. Its worst paths ran from the hold register at the west end to the
``hold`` pins of all 16 tiles, some 1,000 um. The register now sits at the middle of the row channel, fixed there
with its output inverter by ``top_rows.tcl`` before global placement, so that the farthest tile is half the array
away. A rerun then stopped in detailed placement:

.. code-block:: text

   [ERROR DPL-0033] overlap: hold_q$_SDFF_PP0_ and an INVx4 resized in place

Repair had resized the fixed cells, and fixed cells cannot be legalised. ``top_global_place.tcl`` now releases
every fixed standard cell after global placement, so detailed placement moves them by a few sites at most.

.. code-block:: text

   [INFO FLW-0972] top: hold_q$_SDFF_PP0_ fixed at (610.686, 146.610)
   [INFO FLW-0973] top: 2 fixed standard cells released for legalisation
   tns max -0.25                      3_5_place_dp, tile views from the placed tile
   wns max -0.25
   tns max -8.78                      3_5_place_dp, tile views from the tile's clock-tree database
   wns max -3.67
   Design area 260782 um^2 82% utilization.

The floorplan check (``make check-floorplan-top RTI_CHECK_STAGE=3_place``) passed on the placed top:

.. code-block:: text

   check_floorplan rti_top 3_place.odb: 104544 cells, SLVT 0.3%, 13294 scan flops on chains core_clk {6607 6607}
   fabric_clk 80, utilization 41.9% of 49731 um2, outline 1114.176 x 293.568 um, 9810 hop pins checked
   check_floorplan rti_top 3_place.odb: PASS

.. list-table::
   :header-rows: 1

   * - top placement
     - WNS (ps)
     - TNS (ps)
   * - first, hold register at the west end
     - -2,558
     - -156,284
   * - hold register at the middle, tile views from placement
     - -0.25
     - -0.25
   * - same, tile views from the clock-tree database
     - -3.67
     - -8.78
