Tile: routed run v4 and its sign-off
====================================

Run v4 of ``rti_tile`` was built from synthesis on a new machine, with commit ``e63835a`` and the fixes after it
(six threads). Over run v3 (``rti_tile_v3_signoff``) it adds: tie nets split before the clock tree
(``tie_fanout.tcl``), a port buffer on each scan-enable port, the port clock offset made leaf net by leaf net with
the input port flops left on their leaves, repair margins of 10 ps hold and 5 ps setup after the tree, and each
port's net named after its port in the final netlist.

.. code-block:: text

   [INFO FLW-0952] tie cells: 12 nets over 8 loads (worst 288) split with 268 new cells
   [INFO FLW-0944] scan enable: port buffer on scan_en_in, 1 output port buffers
   [INFO FLW-0983] tile: output port flops 1.1 ps after input port flops at FF on the bare tree
   [INFO FLW-0987] tile: 0 input port flop groups delayed by a stage, input port flops' mean 157.1 ps at FF
   [INFO FLW-0985] tile: round 1 delayed 159 of 159 output port flop groups, target 188.1 ps at FF
   [INFO FLW-0985] tile: round 4 delayed 4 of 159 output port flop groups, target 188.1 ps at FF
   [INFO FLW-0982] tile: 647 output port flops and 644 input port flops, 470 delay stages, offset 37.1 ps at FF
   [INFO FLW-0986] tile: port registers at FF from 22.9 ps before to 23.4 ps after their mean of 175.7 ps
   [INFO FLW-0986] tile: port registers at SS from 51.5 ps before to 54.2 ps after their mean of 358.0 ps
   [INFO RSZ-0032] Inserted 4663 hold buffers.               4_1_cts (13 min)
   worst slack max 4.34, worst slack min 8.59
   [INFO RSZ-0032] Inserted 193 hold buffers.                5_1_grt (20 min)
   [INFO DRT] 0 violations, peak 17.6 GB                     5_2_route (32 min)
   [INFO FLW-0977] final: 6 port nets given their ports' names
   wns max -5.35, tns max -15.91                             6_report
   Design area 7616 um^2 53% utilization.

``signoff run signoff/rti_tile.toml --record``, every check, four jobs, 21 minutes (``build/signoff/rti_tile_v4b``).
A first run on the same database before the port net names were fixed (``build/signoff/rti_tile_v4``) failed
``structure``: the netlist joined the scan-enable port and the buffered enable net of the same name.

.. code-block:: text

   SIGNOFF FAIL rti_tile (not signed off): 20 passed; failed: routing, power, ir, electrical; open: slack, clocks

``routing``, ``power`` and ``ir`` did not run to a result: the machine ran out of memory while the top's detailed
routing held 33 to 40 GB, and the kernel ended the sign-off's Verilator build and one OpenROAD session (signal 9).
They were started again alone (``build/signoff/rti_tile_v4_power``, ``build/signoff/rti_tile_v4_routing``):

.. code-block:: text

   PASS  power        3 of 3 items passed, 1997 s   power_mw=24.619 (internal 15.5, switching 9.0, leakage 0.08)
   PASS  ir           2 of 2 items passed, 2101 s   ir_drop_pct=0.306 (2.14 mV), static, VDD over 24 pin shapes on M6

   PASS  routing      6 of 6 items passed, 632 s

With these, the checks of tile v4 that fail are slack and clocks, both on the pending list, and the stale pending
row under electrical, which is removed.

.. list-table::
   :header-rows: 1

   * - check
     - v3
     - v4
   * - slack
     - setup -10.3 ps at SS (25 endpoints), hold -23.2 ps at FF (166 input port flops)
     - setup -5.3 ps at SS on 6 of 7,913 endpoints (-15.9 ps in all, ``depth_b_5`` to ``numerator_sum_6``); hold
       met at every corner, +0.05 ps at FF; shift mode +1.84 ns setup at SS
   * - clocks
     - port registers 81.5 ps from the mean at SS (limit 44.4 ps); clock-pin slew 268 ps at TT
     - port registers 75.1 ps from the mean at SS (647 of 1,362 over) and 52.4 ps at TT (246 over); FF within;
       clock-pin slew within its limit
   * - electrical
     - 1,638 pins over the slew limit behind tie cells; no port buffer on the enable
     - every item passes; the only failure is the stale pending row, which is removed
   * - structure
     - PASS
     - PASS (after the port net names)
   * - placement, design, size, lvs, rtl, equiv, grid, crossings, bench, parasitics, corners, coverage,
       exceptions, constrained, sdc, gatesim, drc, mutants
     - PASS
     - PASS; ``drc`` on 36 of 154 windows, 10,990 stock markers in 14 rules not judged

Figures (``runs/signoff.csv``): 59,105 placed cells, cell area 7,558 um2, utilization 52.7%, wire 295,092 um,
542,325 vias, 0 DRC violations.

The project's own checks on ``6_final``:

.. code-block:: text

   check_floorplan rti_tile 6_final.odb: 59105 cells, SLVT 5.1%, 3955 scan flops on chains core_clk
     {988 989 989 989}, utilization 52.7%, outline 109.704 x 136.704 um, 784 pins checked: PASS
   check_scan: PASS, rti_tile (routed netlist, every chain flushed in shift mode)
   check_skew rti_tile 6_final slow: insertion 223.6 to 341.6 ps, mean 266.7 ps; skew 118.0 ps (limit 100.0): FAIL
   check_skew rti_tile 6_final fast: insertion 135.2 to 196.8 ps, mean 157.7 ps; skew 61.6 ps: PASS

What the remaining misses come from:

- The port window at SS and the offset at FF pull against each other. The delay stages are slower at SS than at
  FF by about 2.2 times, so an offset of 30 ps at FF between the group means is about 66 ps at SS, and the two
  groups then sit about 33 ps either side of the port registers' mean before any spread inside a group. The
  window is 44.4 ps (5% of the period), which leaves about 11 ps at SS for the spread of each group. Run v4's
  groups spread by about 20 ps at SS. Making the offset in wire rather than in cells, whose delay changes less
  between the corners, is the next thing to try.
- The same offset stages make the tile's skew over every register 118 ps at SS against 100 ps: the output port
  flops are the late end.
- The six setup misses are in the distance divider's numerator sum, reached from the depth registers; no repair
  after routing has been run.

ECO probe
---------

``flow/scripts/tile_eco.tcl`` (``make rti_tile-eco``) repairs setup on the routed database with OpenROAD's own
extraction and routes the touched nets again. Its first run, on a copy of run v4's work folder, stopped by hand
after the repair found nothing to do:

.. code-block:: text

   [INFO FLW-0964] eco: before repair, worst setup 14.2 ps, worst hold -46.8 ps (extracted)
   [INFO RSZ-0098] No setup violations found

The sign-off's timing of the same database gives setup -5.3 ps and hold +0.05 ps. The two views differ by about
20 ps in setup and 47 ps in hold, so a repair in the flow cannot aim at the sign-off's endpoints until the cause
is found (parasitics, the port budgets as re-read after the tree, or the corners that the flow's session
loads). This is listed as a weakness; the ECO stage has not changed the tile.
