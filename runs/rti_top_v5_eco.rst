Top v5 after its ECO: routed again, signed off without drc
===========================================================

Run ``rti_top_v5_eco`` routes the database that the top's ECO wrote on routed v5 (``5_4_eco.odb``, run
``rti_top_v5``: clock rematch, port window, clock-pin slew buffers, repair with sign-off's SS and FF parasitics,
862 delay buffers at hold endpoints, rail feeds under the SRAM halos, the grid via step, every signal wire
destroyed and the whole design routed globally again), then finishes it, writes its GDS and signs it off.

Detailed route and finish
-------------------------

``make RTI_CORES=8 rti_top-eco-route``, alone on the machine, then ``make rti_top-from-finish``:

.. code-block:: text

   [INFO FLW-0955] eco route: 0 nets destroyed at 0 pins without access points
   pass        0       1      2      3     4     5     6     7     8
   violations  53,014  8,988  7,859  744   286   217   185   164   133
   time (min)  30      35     21     15    5     3     2     2     3
   [INFO DRT-0267] cpu time = 14:00:38, elapsed time = 01:56:43, memory = 35148.32 (MB), peak = 40997.05 (MB)
   897,621 um of wire, 1,321,221 vias; finish and GDS 8 minutes

Pin access took 5 minutes (27 in the stopped attempt of run v5). The route left 133 violations, against 37 in
routed v5: 95 of them lie in one spot at the west edge (x below 20 um, y 30 to 40 um), in the ray conversion's
limit product, between its partial-product nets and VSS; 12 are on M6 at tile 7's east edge, on the trail nets
of the turn, as in run v5; the rest are single M3 spacing markers between scan-enable leaf nets and VSS. The ECO's
repair put its cells into that corner of the ray conversion, and the router did not clear it in nine passes.

Sign-off
--------

``signoff run signoff/rti_top.toml --only`` every check but ``drc`` ``--record -D
tile_report=build/signoff/rti_tile_v6_final/report.json -j 6`` (folder ``build/signoff/rti_top_v5_eco_signoff``,
59 minutes): SIGNOFF FAIL, 21 checks pass.

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim equiv rtl structure crossings placement macros grid power
         corners parasitics sdc constrained exceptions levels goals (21)
   FAIL  ir        2 of 3: the drop passes, and only the pending row rti_top:ir fails, with nothing under it
   OPEN  size      96,324 cells, buffers and ties aside (at most 48,000)
   OPEN  routing   132 violations (signoff's count), 16 shorts
   OPEN  lvs       16 shorts, the router's, 15 of them in the west-edge spot; 6 of 7 items pass
   OPEN  slack     setup func SS -290.6 ps (ray_valid to u_ray_intake/count_q[1]), 786 of 38,608 endpoints, 69.9 ns
                   in all; TT -93.1 ps (6 endpoints); FF +12.2 ps
                   hold func SS -41.9 ps, TT -63.3 ps, FF -74.4 ps, all on scan-chain hops into SI pins in the
                   subtriangle table (u_table/bank_grid_x_q[39], u_table/tag_q[159]); 886 endpoints at FF
                   shift setup -4.48 ns at SS from scan_en (81 endpoints)
   OPEN  clocks    port registers 123.1 ps from the mean at SS, 122.0 ps at TT, 118.9 ps at FF (limit 44.4 ps),
                   45 of 1,173, the vertex intake's beat_q[256] the latest; clock-pin slew 69.8 ps at TT on one pin
   OPEN  electrical  102 pins over 320 ps at SS, 3 over capacitance
   N/A   frozen antenna rebuilt faults record (15 figures written to runs/signoff.csv)

   IR 2.249% on VDD (15.7 mV) and 1.99% on VSS, against 2.25%; power 501.9 mW at TT; coverage 100% and 100%;
   mutants 90% (control 100%); utilization of the whole core 82.6% with macros

Against routed v5 (run ``rti_top_v5_signoff``):

.. list-table::
   :header-rows: 1

   * - figure
     - routed v5
     - after the ECO
   * - setup, func SS
     - -152.1 ps
     - -290.6 ps
   * - hold, worst corner
     - -168.4 ps (TT)
     - -74.4 ps (FF)
   * - port registers from the mean, SS
     - 220.7 ps, 276 over
     - 123.1 ps, 45 over
   * - clock-pin slew, TT
     - 152.6 ps, 14 pins
     - 69.8 ps, 1 pin
   * - slew, SS
     - 189 pins
     - 102 pins
   * - IR drop, VDD and VSS
     - 9.16% and 7.76%
     - 2.249% and 1.99%
   * - routing violations
     - 37
     - 132
   * - shorts
     - 4
     - 16

The rail feeds under the SRAM halos take the drop from 9.16% to 2.249%, inside the limit, so the pending row
``rti_top:ir`` is removed. The port window and the hold buffers halve the clock and hold misses. Setup got worse,
and the cause is in the report:

.. code-block:: text

   1    9.6835    0.0633    0.0336    1.3711 v ray_valid (in)
   2   32.7671    0.0173    0.0299    1.4010 v wire15606/Y (BUFx12f_ASAP7_75t_SL)
   1   17.7221    0.3110    0.3086    1.7095 v u_ray_intake/hold40253/Y (HB4xp67_ASAP7_75t_R)
   ...
                  0.0372    0.0001    1.9028 ^ u_ray_intake/count_q[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

The ECO's hold repair put a delay cell on the ``ray_valid`` net, ahead of a 17.7 fF wire, where the repair had
timed it with placement estimates; it takes 309 ps. The electrical misses are of the same kind: ``wire37818``, a
repair buffer on ``ahb_hwdata[6]``, is an HB1xp67 delay cell driving a long wire (0.80 ns of slew at its load).
The next ECO round has to keep delay cells off shared and long nets: hold buffers at the endpoint pins only, and
repair_design after the hold step.

Own checks
----------

``make check-skew-top`` (FAIL on both limits): at SS the insertion is 817.8 to 1,034.4 ps (mean 887.6 ps, limit
595 ps) and the skew 216.6 ps; at FF 435.5 to 610.3 ps and 174.9 ps. The latest register at SS is
``u_launch/head_q[134]``, at FF the vertex intake's ``beat_q[256]``. The tiles' pins are at 601.9 to 619.7 ps at SS
and 402.6 to 415.9 ps at FF. Routed v5 read 1,208.2 and 372.7 ps at SS.

``make check-pin-offset``: PASS, 11,346 connections, 0.000 um. ``make check-floorplan-top
RTI_CHECK_STAGE=6_final``: PASS; 128,232 cells, SLVT 1.0%, 13,289 scan flops on the chains, utilization 46.1% of
49,731 um2. ``runs/rti_top_routed.png`` is this run's layout.

Flat timing
-----------

``make flat-timing RTI_ABSTRACT_SOURCE=6_final``, fast sessions (the slow ones ran out of memory beside the
sign-off run and were run again alone, below):

.. code-block:: text

   func FF   design setup -74.8 ps (u_vtx_intake/head_index_q[3]), hold -74.4 ps (u_table/bank_grid_x_q[39] SI)
             hops: hold at least +15.5 ps (11->12), setup at least +591.9 ps; turn 7->8 +467.4 / +130.7 ps
             entry into tile 0: setup +87.4 ps, hold -1.5 ps (chain_reset_q to u_tile[0]/reset_out)
             bus columns: hold at least +47.2 ps; lsu_in into the north tiles at least +87.7 ps
   shift FF  design setup -3,975.8 ps (scan_en to u_regs/request_data_q[25] SE), hold -74.4 ps

The slow sessions, run again alone (``make flat-timing RTI_ABSTRACT_SOURCE=6_final RTI_CORNER_NAMES=slow``):

.. code-block:: text

   func SS   design setup -309.6 ps (u_ray_intake/count_q[1]), hold -41.9 ps (u_table/tag_q[159] SI)
             hops: setup at least +380.1 ps (3->4), hold at least +63.5 ps (11->12); turn +221.2 / +233.2 ps
             entry into tile 0: setup -264.4 ps (scan_in[2] to u_tile[0]/trail_q[138] SI), hold +216.4 ps
             lsu_in into each north tile: setup -146.3 to -152.0 ps (lsu_in[10] to u_tile[15]/bus_out[53]: -150.4)
             bus columns: setup at least +562.0 ps, hold at least +104.5 ps; into lsu_out at least +349.1 ps
   shift SS  design setup -4,502.2 ps (scan_en to u_regs/request_data_q[25] SE), hold -52.2 ps (scan_en to
             u_table/tag_q[13] SE)

Every hop and the turn meet setup and hold at SS and FF. Two crossings that met in routed v5 now miss at SS: the
entry into tile 0 from the scan inputs (-41.3 ps before) and lsu_in into the north tiles (+21.4 ps before). Both
carry the ECO's delay cells: it timed hold on tile 0's scan inputs and on the north tiles' bus inputs against the
west end's mean arrival at FF, where the west end runs some 85 ps ahead of the array (its clock goes through a
chain of delay cells, which speed up more at FF than the array's wire-heavy tree), and its delay cells then cost
setup at SS. Sign-off, which times the tiles by their views, reads the same at tile 15's bus input: -93.9 ps of
setup from lsu_in[63].

DRC
---

``signoff run signoff/rti_top.toml --only drc -j 11`` (folder ``build/signoff/rti_top_v5_eco_drc``, 66 minutes, on
672 of the die's 3,360 windows; two earlier attempts beside the sign-off run, with four and eight threads, were
stopped): FAIL, 3 of 4 items pass.

.. code-block:: text

   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (9.93, 37.98) in rti_top, (9.89, 37.98)
        in rti_top; stock blocks have none

Both markers lie in the router's spot at the west edge. V6 spacing passes, with the grid via step and the rail
feed stacks in the GDS. The pending row ``rti_top:drc`` now holds the two markers.

Scan shift
----------

``make check-scan-top RTI_SCAN_STAGE=6_final RTI_SCAN_TILE_STAGE=6_final`` (Icarus on the routed netlists; a first
attempt was stopped for memory): PASS, simulation 8,263 s.

.. code-block:: text

   rti_top chain 0 scan_in[0] -> scan_out[0], 15808 flops, not inverted   (the array chains, 16 tiles each)
   rti_top chain 4 scan_in[4] -> scan_out[4], 6604 flops, not inverted    (core chains)
   rti_top chain 5 scan_in[5] -> scan_out[5], 6605 flops, inverted
   rti_top chain 6 scan_in[6] -> scan_out[6], 80 flops, not inverted      (fabric chain)
   chain 0: 15808 flops in the netlist, output inverted 0, known after 15808 cycles, 15904 bits checked, 0 wrong
   chains 1 to 6: 0 wrong
   check_scan: PASS, rti_top
