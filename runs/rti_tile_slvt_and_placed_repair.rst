Tile: SLVT share and placed timing
==================================

The first full-size run of ``rti_tile`` (50,698 cells synthesized, 6,524 um2) mapped the logic with LVT, RVT and
SLVT Liberty given to ABC, as the kit notes suggest at this size, with ``ADDER_MAP_FILE`` empty and
``SYNTH_ARGS = -noabc``. ABC took SLVT for half of the cells, against a limit of 28%:

.. code-block:: text

   Counter({'SL': 25095, 'R': 14786, 'L': 10817})          1_2_yosys.v
   cells 49019 slvt 21519 43.9%                              3_place.odb

Placement without setup repair then read ``wns max -90.11`` and ``tns max -4804.96`` at SS with ideal clocks,
scan flops, clock gates, 5% derates and 27 ps of setup uncertainty.

We changed two things. The synthesis script now hands ABC only the flavours in ``RTI_SYNTH_VT`` (LVT and RVT),
so no SLVT cell is mapped, and the detailed-placement hook runs ``repair_timing -setup`` before the placed
database is written. The Vt swaps of that repair place SLVT where a path needs it. A ``repair_timing
-recover_power 100`` pass after it was tried and stopped: it resized about 100 cells every 90 seconds on
52,000 cells.

.. code-block:: text

   [INFO RSZ-0051] Resized 1299 instances: 153 up, 0 up match, 0 down, 1146 VT
   Took 209 seconds: repair_timing -repair_tns 100 -setup -verbose
   tns max -15.21
   wns max -2.26

.. list-table::
   :header-rows: 1

   * - run
     - ABC flavours
     - placed WNS (ps)
     - placed TNS (ps)
     - SLVT share
     - placed cells
   * - first
     - LVT RVT SLVT
     - -90.1
     - -4,805
     - 43.9%
     - 49,019
   * - second, before placed repair
     - LVT RVT
     - -101.6
     - -9,718
     - 0.5%
     - 52,457
   * - second, after placed repair
     - LVT RVT
     - -2.3
     - -15.2
     - 2.6%
     - 52,473

Both runs use the outline from the synthesized area (109.704 x 136.704 um in the second, 48.7% placed
utilization). The remaining worst paths end in ``numerator_sum_6`` and ``numerator_carry_6``: the three Booth
products of the distance numerator in cycle 5 of the tile. About 200 ps of each goes to the Booth digit
selection from ``depth_*_5`` (a fanout of 28 and two buffers) before the first partial-product gate.

Not checked here: hold (repaired after the clock tree), routed timing, and the fast corner beyond the ideal
clock's hold report.
