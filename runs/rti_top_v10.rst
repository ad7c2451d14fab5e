Top v10: the present RTL on the tile's final views
==================================================

The machine was replaced again, and every database of runs ``rti_tile_v8_rebuild`` and ``rti_top_v9`` with it.
Run ``rti_top_v10`` builds the tile and then the top from the committed files (commit ``43a36d3``) as ``make
signoff`` does, with the top placed on the tile's final views after its ECO. Run ``rti_top_v9`` had been placed
on the views of the tile's routed database before its ECO.

Tile
----

The tile's steps of ``make signoff-tile`` on eight threads (``make rti_tile-finish``, sign-off's parasitics,
``make rti_tile-eco``, ``make rti_tile-abstract RTI_ABSTRACT_SOURCE=6_final``), 2 h in all. Every figure of run
``rti_tile_v8_rebuild`` came out again: detailed route 13,184, 1,457, 937, 28, 1, 1, 0 violations; ECO before
repair setup +51.9 ps and hold -43.6 ps, port window -40.4 to 41.0 ps of the mean 277.0 ps at SS after 4 leaf
flavours and 15 delay-chain links, 8 hold buffers, ECO route 13,149 to 0 violations; clock insertion 234.7 ps at
SS. Its sign-off was not run again.

A channel blockage tried and dropped
------------------------------------

Run ``rti_top_v9``'s record named a blockage over the channel between the SRAM columns as the next change. Each
SRAM has 521 signal pins on its 46.8 um edge, and both columns face into the 24.2 um channel, so every SRAM net
ends there. Two trials placed the top on the tile's placed views (three threads each, no M6 corridor in that
LEF, so only the west end was judged):

.. code-block:: text

   trial                              channel cells   west-end global route (no timing)
   no blockage                        668.4 um2 of 2,270 um2   8 overflowing gcells
   partial blockage, 50% density      detailed placement failed (DPL-0036), the blockage taken as hard
   soft blockage, 50% density         289.9 um2      GRT-0228, edge usage past its limit in the west end

With no blockage the channel was less than a third full and the west end routed, so the channel is not what
crowds the west end, and the change was dropped.

Flow
----

Synthesis to global route on eight threads (``make rti_top-cts RTI_ABSTRACT_SOURCE=6_final``, then
``do-grt``), 35 min:

.. code-block:: text

   synthesis        88,065 cells, 165,223.7 um2 with the tiles and SRAMs (the netlist of runs v8 and v9)
   placement        wns -2.74 ps, tns -6.11 ps (estimate)
   [INFO FLW-0996] top: west end 731.3 ps, hold register 744.5 ps, array 743.4 ps (508.7 at the pins and 234.7 inside)
   [INFO FLW-0962] port window: round 2, 884 port registers of 14968, from -34.5 to 23.4 ps of the mean 732.0 ps at SS; 0 beyond 35.0 ps
   [INFO RSZ-0046] Found 6864 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1757 hold buffers.
   clock-tree stage, 8 min: worst setup -98.74 ps, worst hold -24.40 ps (estimate)

Global route (10 min 31 s, thirty congestion iterations allowed) read 0 overflow on every layer after 10 of them:

.. code-block:: text

   run     overflow   wire (um)
   v8      0            976,131   (ten iterations)
   v9      0          1,048,849
   v10     0          1,013,125

Detailed route on twelve threads (``do-5_2_route`` and the fill and copy steps, then ``make
rti_top-from-finish``), eight passes in 1 h 9 min at up to 39.2 GB:

.. code-block:: text

   pass        0        1       2      3     4     5 to 7
   v10     38,020    4,661   3,493    243    93    50, 46, 45
   v9      39,663    4,823   3,700    199    70    49, 46, 46

All 45 left are on M3: 44 metal spacing and one end-of-line keep-out, between a supply and a signal at rail via
stacks, the kind that the ECO takes out. The picture of the routed database is ``runs/rti_top_v10_routed.png``
(``make rti_top-image RTI_IMAGE_STAGE=5_route RTI_IMAGE_TAG=v10_routed``).

Sign-off before the ECO
-----------------------

``signoff run signoff/rti_top.toml --only parasitics,slack,clocks,electrical -j 8`` (folder
``build/signoff/rti_top_routed``, 28 min):

.. code-block:: text

   setup/func/SS    -0.25026 ns, u_vtx_intake/read_pointer_q to u_vbank1/u_macro/wd_in[148]; 383 of 42682 endpoints
   setup/func/TT    -0.038658 ns (2 endpoints)
   hold/func/SS     -0.30083 ns, u_ray_intake/in_record_q[95] to u_ray_intake/record_q[468]/SI; 594 of 42420
   hold/func/TT     -0.28292 ns (1012)          hold/func/FF  -0.27636 ns (1916)
   port_skew/SS     60.7 ps (at most 44.4), u_vtx_intake/beat_q[198]; 27 of 883 port registers over
   clock-pin slew   201.15 ps at TT (at most 60), u_launch/head_q[126]/CLK; 116 of 15048 pins over
   slew/func/SS     144 pins over; worst u_ray_intake/u_convert/late_pipe[493]/D 0.9596 ns (at most 0.32)
   capacitance      3 pins over; worst u_ray_intake/u_convert/late_pipe[469]/QN 50.47 fF (at most 46.08)

Better than run v9 (setup -352.5 ps, hold -465.0 ps at SS, 294 slew pins, clock-pin slew 840.75 ps) and worse
than run v8 (setup -131.7 ps, hold -99.6 ps at FF).

The worst hold path shows the cause. The launch register is clocked at 735.4 ps at SS and the capture register
at 1,114.3 ps, both in the ray intake. The capture clock passes the intake's clock gate and a branch buffer,
``clkbuf_2_2__f_u_ray_intake/_2301_``, which the tree builder put at (40.6, 170.1) um in the channel between the
SRAM columns. Its net drives 7 leaves spread over 36 x 107 um down to (5, 63) um, south-west of the columns, and
its global-route guide runs 376 um on M4 and M5 round the SRAMs. The leaf buffer behind it switches 280.8 ps after
it. The gated trees of the west-end intakes span the SRAM columns, and the SRAMs make their branch nets
long.

ECO
---

``make rti_top-eco-repair RTI_CORES=12`` with the parasitics above stopped on its first try after the repair, at
the router's markers:

.. code-block:: text

   [INFO FLW-0946] top eco: before repair, worst setup -250.3 ps, worst hold -300.8 ps
   [WARNING FLW-0969] top eco: the west end's delay chain has 0 buffers; west end 768.3 ps, array 822.1 ps at SS, not rematched
   [INFO FLW-0946] top eco: after the port window, worst setup -274.5 ps, worst hold -300.8 ps
   [INFO FLW-0946] top eco: after repair (placement estimates on the new nets), worst setup 5.0 ps, worst hold -300.8 ps
   [INFO FLW-0974] top eco: u_ray_intake/record_q[484]$_DFFE_PP_/D left at hold -96.9 ps, setup 557.9 ps, after 16 stages
   [ERROR FLW-0936] top eco: no net clknet_0_u_vtx_intake\/_1363_ in the database

The router's report escapes the hierarchy separator in a net name, and the ECO had already made such names plain
in the database, as sign-off names them. ``top_eco.tcl`` now looks the name up without the escape as well, and
the repair was run again.

The second try (commit ``2e5811e``'s ``top_eco.tcl``) ran on:

.. code-block:: text

   [INFO FLW-0946] top eco: after repair (placement estimates on the new nets), worst setup 5.0 ps, worst hold -300.8 ps
   [WARNING FLW-0989] top eco: no delay buffer at u_tile[12]/index_in[0] -location {627.9 242.844}: RSZ-3017
   [INFO FLW-0972] top eco: 10015 delay buffers at 2666 endpoints; 84 endpoints left under the hold margin
   [INFO FLW-0946] top eco: after hold at the pin, worst setup -2.7 ps, worst hold -98.9 ps
   [INFO FLW-0939] top eco: 43 supply via stacks taken out (344 shapes)
   [INFO FLW-0975] top eco: every signal wire destroyed (101230 nets); global route of the whole design

Of the 84 endpoints left, 40 are the ray intake's ``record_q`` registers behind the branch net above, left at up
to -98.9 ps of hold after 16 delay stages each. The ECO's global route of the whole design with the 10,015 new
buffers needed more than twenty of its thirty congestion iterations (the flow's route of the same placement needed
ten), and read 0 overflow with 1,111,965 um of wire (1,013,125 um before the ECO).

Where it stands
---------------

At this landing the ECO's detailed route (``make rti_top-eco-route`` on twelve threads) had not ended, and the
finish stage, the top's views, the full sign-off with ``--record`` and the project's own checks of the top had not
run. The delay stages of the hold
repair do not reach the ray intake's capture registers behind the long branch net above, so the top will not meet
hold from this placement by ECO alone. The next change is in the clock tree of the west end's gated registers, so
that no branch net runs from the SRAM channel round the columns.

The clock-tree database shows where that tree starts. The ray intake's clock gate ``u_ray_intake/_4083_`` stands
in the SRAM channel at (40.6, 132.0) um, while 249 of its 283 registers lie south of the SRAM columns (y = 34 to
115 um), 9 in the channel and 25 elsewhere. The tree builder grows the gated tree from the gate (37 buffers), so
its branches leave the channel through the mouth that every SRAM net crosses. Placing each west-end clock gate at
its registers before the tree is built is the change to judge at global route next.
