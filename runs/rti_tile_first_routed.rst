Tile: first routed run and first full sign-off
==============================================

The first pass of ``rti_tile`` through clock tree, routing and GDS used the placed database of the trial netlist
(52,473 cells, WNS -2.3 ps) and the first version of the port flop offset: every output port flop of the chain
behind three ``BUFx2_ASAP7_75t_R`` of its own, with a hold margin of 15 ps in the flow. We then ran ``signoff run
signoff/rti_tile.toml`` on it, every check, four jobs (``build/signoff/rti_tile_v1``, about 17 minutes).

.. code-block:: text

   [INFO RSZ-0032] Inserted 7157 hold buffers.          4_1_cts (18 min)
   Total wirelength: 385118 um, no overflow on M2 to M6   5_1_grt (24 min)
   [INFO DRT] 0 violations                               5_2_route (38 min, 18.7 GB)
   worst slack max -13.83                                6_report
   Design area 7777 um^2 54% utilization.

Sign-off read FAIL. By class:

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - cause
     - fix
   * - netlist could not be read
     - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - the delay buffers and their nets had one name, which a Verilog netlist cannot hold (``Cannot add cell
       \port_clock_delay_0_0``); the same clash left 436 nets without parasitics
     - nets get their own names in ``tile_cts.tcl``, and ``final_names.tcl`` renames any net named like an
       instance before the final database is written
   * - scan enable
     - slack (shift), electrical (slew, capacitance, port buffers)
     - the flow read the functional SDC, whose case analysis holds ``scan_en_in`` at 0, so repair never buffered
       its 3,960 loads (4.7 pF on the port, 102 ns of slew)
     - ``scan_enable_tree.tcl`` builds a two-level tree for the enable before the clock tree (see below)
   * - port registers
     - clocks (port_skew at SS, TT, FF)
     - the output port flops behind their delay buffers were 95 ps after the mean arrival at SS, against a window
       of 44.4 ps (5% of the period)
     - see ``rti_tile_port_offset``
   * - gate-level simulation from all ones
     - gatesim (synth)
     - the vertex intake's assertion fired in the first cycle, before the reset had reached the synchroniser's
       output
     - the assertion waits for the first reset (simulation only)
   * - timing
     - slack
     - setup -13.8 ps at SS on 12 endpoints (``vertex_c_3`` to ``sum_ca_4``), hold -3.5 ps at FF on 7 bus
       flops
     - open
   * - clock slew
     - clocks (slew at TT)
     - 63.2 ps on 3 clock pins, limit 60 ps
     - open

What passed: lock, design, placement, size, lvs (traced; the kit has no LVS deck), grid, routing (0 router
violations, 10,771 stock DRC markers and 0 beyond them), corners, bench (through the top's bench, every copy),
coverage (100% of lines and branches), exceptions, constrained, sdc. Figures: 61,249 placed cells, 43,332 logic
cells, 3,955 registers, utilization 53.8%, clock latency 287 ps at SS, clock skew 121 ps.

Not judged by this run, because the netlist could not be read: equivalence, crossings, power and IR drop.

The first try at the scan enable read the flow's constraints with the enable free. Repair then timed the
enable's feedthrough from ``scan_en_in`` to ``scan_en_out`` against a full hop budget at each end, which it can
never meet (-1,616 ps at the first iteration, 3,997 endpoints), and its own buffering of the 3,961 loads left a
path of some 2 ns. The flow reads the functional constraints again, and ``scan_enable_tree.tcl`` gives the enable
one leaf buffer (``BUFx4``) for every 24 pins in a 12 um square and one branch buffer (``BUFx12``) for every 24
leaves in a 48 um square, from a root beside the port. On the v3 tile's placement that is 215 leaves, 13
branches, slews of at most 71 ps and about 400 ps from the port to the farthest enable pin at SS.
