Top v9: the present RTL built again on the rebuilt tile
=======================================================

Run ``rti_top_v9`` builds the top of the present RTL again after the machine, and every database of run
``rti_top_v8``, were lost. The tile is that of run ``rti_tile_v8_rebuild``. Commit ``2ffb18b``'s flow, with the
top's stages up to global route on six threads beside the tile's runs and the detailed route on twelve.

First try: the tile's clock-tree views
--------------------------------------

To reach the detailed route sooner, the top was started on the tile's views from its clock-tree database
(``make rti_top-cts RTI_ABSTRACT_SOURCE=4_cts``) while the tile was still being routed. The tile's abstract
warned:

.. code-block:: text

   [WARNING FLW-0917] tile abstract: 4_cts is not routed, so the M6 obstruction covers the corridor

and global route showed what that costs:

.. code-block:: text

   derated resources  M6 1,734,217   M7 1,374,521   (run v8: 1,840,541 and 1,570,161)
   overflow           58,906 in all, 45,958 on M7

Without the corridor the top has no way down to the clock and hold pins at the tiles' centres. The detailed route
that had started on it was stopped after 17 minutes, and the folder was set aside. Clock-tree stage of that try,
by estimate: west end 746.6 ps and array 752.9 ps at SS, setup -143.7 ps and hold -5.6 ps after repair.

Second try: the routed tile's views
-----------------------------------

``make rti_tile-abstract RTI_ABSTRACT_SOURCE=5_route`` wrote the views from the tile's routed database before its
ECO; its LEF, with the corridor cut, is the same file as the final one after the ECO, and its clock insertion is
240.2 ps at SS against 234.7 ps after the ECO. The top then ran from synthesis with those views
(``make rti_top-cts RTI_TILE_VIEWS=<copy of those views>``, then ``do-grt``):

.. code-block:: text

   synthesis        165,223.7 um2 with the tiles and SRAMs (the netlist of run v8)
   placement        wns -5.22 ps, tns -13.34 ps (estimate)
   [INFO FLW-0996] top: west end 757.4 ps, hold register 778.3 ps, array 752.5 ps (512.3 at the pins and 240.2 inside)
   [INFO FLW-0962] port window: round 2, 884 port registers of 14968, from -34.3 to 40.9 ps of the mean 758.0 ps at SS; 1 beyond 35.0 ps
   [INFO RSZ-0046] Found 6837 endpoints with hold violations.
   clock-tree stage, 9 min: worst setup -110.47 ps, worst hold -9.32 ps (estimate)

Global route overflowed again, now with the corridor in place:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             2107713        241790           11.47%             0 /  5 / 2212
   M6             1840541        138926            7.55%             1 /  0 / 77
   M7             1570161        144851            9.23%             0 / 19 / 37228
   Total         13176682       1502187           11.40%             1 / 24 / 39517

The route guides, read in 0.57 um columns, put some 4,000 um of M7 in each column from x = 1152.0 to 1158.2 um,
next to tile 7's east edge (x = 1152.12 um): about 25 nets a gcell where M7 has some 6 tracks. M5 carried almost
nothing there, and the last 24 um of the turn region carried nothing at all. A typical net, ``tile_trail_in[2760]``:
M6 from tile 7's pin 5 um east, M7 for 163 um, M6 back west to tile 8's pin.

Three routes of the same clock-tree database in a plain OpenROAD session, without timing loaded (so with no
critical nets, which the router reports as GRT-0300), each read 0 overflow on every layer: the stock settings
(M7 demand 99,829), a 0.75 adjustment of M7 over the turn region, and 30 congestion iterations. The flow's route
differs from those in its timing data, and so in the router's critical nets. The flow's global route again with
``-critical_nets_percentage 0`` added to ``GLOBAL_ROUTE_ARGS``:

.. code-block:: text

   M5             2107713        258872           12.28%             0 /  0 /  0
   M7             1570161         96479            6.14%             0 /  0 /  0
   Total overflow 0 on every layer; 1,054,882 um; 10 min 15 s

That setting is now in the top's configuration. Run v8 had routed with 0 overflow under the default, on a
placement made on the tile's final views.

Detailed route
--------------

On twelve threads from that global route (``do-5_2_route`` and the fill and copy steps), eight passes in 1 h 17 min
at up to 39.1 GB; ``make rti_top-from-finish`` then wrote the final database and GDS with the tile's final views and
GDS (7 min):

.. code-block:: text

   pass      time      violations   (run v8, eight threads)
   0         20 min       40,211      (37,278)
   1         25 min        5,085       (4,474)
   2         15 min        3,658       (3,220)
   3          8 min          230         (245)
   4          2 min          102          (95)
   5 to 7     4 min      61, 42, 42      (59, 56, 56)

The 42 left are all on M3 in the west end, between a supply and a signal at the M3 landing of a rail via stack: 40
metal spacing (most with scan-enable leaf nets, such as ``scan_en_leaf_571_net`` against VSS at 57.6, 25.3 um),
one end-of-line keep-out (a clock net against VDD) and one recheck marker. These are the kind that the ECO takes
out, with the stacks under the markers. The M6 shorts at tile 7's and tile 8's east-edge pins of run v8 did not
come back. The picture of the routed database is ``runs/rti_top_v9_routed.png`` (``make rti_top-image
RTI_IMAGE_STAGE=6_final RTI_IMAGE_TAG=v9_routed``).

Sign-off before the ECO
-----------------------

``signoff run signoff/rti_top.toml --only parasitics,slack,clocks,electrical -j 8`` (folder
``build/signoff/rti_top_routed``; parasitics 6 min):

.. code-block:: text

   setup/func/SS    -0.83707 ns, u_ray_intake/grid_header[4] to u_ray_intake/u_convert/grid_0[73]; 798 of 42682 endpoints miss
   setup/func/TT    -0.54059 ns (63 endpoints)      setup/func/FF  -0.37368 ns (21)
   hold/func/SS     -0.38046 ns, u_ray_intake/u_convert/late_pipe[124] to u_table/slot_scale_q[27]/SI; 1965 of 42420
   hold/func/FF     -0.37708 ns (3752 endpoints)
   pulse_width/SS   -0.44321 ns at u_table/slot_grid_z_q[119]/CLK; 25 of 15048 clock pins
   setup/shift/SS   -0.1444 ns, u_vbank0/u_macro/rd_out[161] to u_table/bank_grid_y_q[41]; 4 endpoints
   slew/func/SS     322 pins over; worst u_ray_intake/u_convert/_09280_/A 1.74 ns (at most 0.32)
   capacitance      2 pins over; worst u_ray_intake/u_convert/late_pipe[471]/QN 68.96 fF (at most 46.08)

This is far worse than run v8 before its ECO (setup -131.7 ps, hold -99.6 ps, 27 pins over the slew limit at up to
469.8 ps). The worst nets are short ones in the west end with long wires. ``u_ray_intake/u_convert/_00746_``,
driven by ``late_pipe[471]`` to 3 loads within a box of 2.2 x 53.2 um, carries 67.8 fF in sign-off's SS
parasitics, and its global-route guide holds 399 gcells (some 667 um) in a staircase on M2 to M4 over a box of
61.0 x 160.2 um, from x = 44.5 to 105.5 um. The global route's congestion picture of the finished database shows
the whole west end orange to red, most of all the channel between the two SRAM columns. Global route's total wire
was 1,054,882 um against run v8's 976,131 um on the same outline and netlist.

The setting that cleared the turn made this worse. In the first global route of this placement, with the router's
default critical nets, ``_00746_`` had 184 gcells of guide (some 322 um, itself a detour); with
``-critical_nets_percentage 0`` it had 399 (some 667 um). With no critical nets the router no longer keeps the
timing-critical nets of the crowded west end short. The ECO's repair on these parasitics was stopped.

Global route again
------------------

Three global routes of the same clock-tree database in the flow (``do-grt`` in work folders of their own, four
threads each, timing loaded, the router's default critical nets):

.. code-block:: text

   variant                                       M5      M6      M7   overflow      wire (um)
   M7 adjustment 0.75 over the turn region      1,357      81  68,475   in all 69,913  1,059,549
   M7 adjustment 0.95 in the turn's first 10 um 1,836      77  45,902   in all 47,815  1,056,772
   30 congestion iterations (not 10)                0       0       0   0              1,048,849

With thirty iterations the route reads 0 on every layer, and ``_00746_`` keeps the 184 gcells (some 322 um) of the
default route. The top's configuration now sets thirty iterations and the default critical nets
(``GLOBAL_ROUTE_ARGS``). That global route (16 min 48 s) replaced the one above in the build folder, and its
detailed route was started at the end of the session on twelve threads: 39,663 violations after its first pass
and 4,823 after its second (against 40,211 and 5,085 for the route with no critical nets), then 3,700, 199, 70,
49, 46 and 46, in 1 h 28 min at up to 38.9 GB. Of the 46 left, 41 are M3 spacing between a supply and a signal
at rail via stacks, and 5 are between signal nets (2 M6 shorts, 1 M2 short, 1 M5 spacing, 1 V4 cut spacing).
Finish wrote the final database and GDS.

Sign-off of that database before the ECO (``--only parasitics,slack,clocks,electrical``):

.. code-block:: text

   setup/func/SS    -0.3525 ns, u_ray_intake/grid_header[7] to u_ray_intake/u_convert/grid_0[26]; 566 endpoints
   setup/func/TT    -0.14224 ns (72)          setup/func/FF  -0.056111 ns (7)
   hold/func/SS     -0.46502 ns, u_ray_intake/u_convert/late_pipe[124] to u_table/slot_scale_q[27]/SI; 2101
   hold/func/FF     -0.44938 ns (3967 endpoints)
   pulse_width/SS   -0.49237 ns at u_table/slot_grid_z_q[119]/CLK; 12 clock pins
   setup/shift/SS   -0.10516 ns (2 endpoints)
   slew/func/SS     294 pins over; worst u_table/_06578_/B2 1.421 ns (at most 0.32)
   clock-pin slew   840.75 ps at TT (at most 60) at u_table/slot_grid_z_q[119]/CLK; 229 of 15048 pins over
   port_skew/SS     161.4 ps (at most 44.4), u_vtx_intake/beat_q[463] at 935.0 ps against a mean of 773.6 ps;
                    126 of 883 port registers over

Better than with no critical nets, still far from run v8. The clock pin with the worst pulse width is on
``clknet_3_7__leaf_u_table/_06004_``, a leaf of 13 sinks behind a BUFx8 within 6.4 x 55.9 um (x = 44.8 to 51.2
um, beside the SRAM columns); its global-route guide holds 178 gcells, some 453 um, from x = 2.3 to 62.1 um and
y = 111.7 to 213.8 um. Clock nets route on M4 to M7 only, and in the west end those layers are crowded (the
congestion picture above): the router sent that leaf round the SRAMs. The placement puts logic densely into the
24 um channel between the two SRAM columns and round them; keeping logic out of that channel, as the row channel
is kept empty, is the next change to try, from the floorplan.
 An OpenSTA session's global-route estimate of both routes gave the same figures for each (setup -401.2
ps, hold -541.7 ps), so it told them apart in nothing, and it was not used.

Where it stands
---------------

The ECO's repair session (``make rti_top-eco-repair`` on twelve threads, with the parasitics above) had begun
(its log had reached the clock rematch, west end 823.9 ps and array 815.3 ps at SS, and the port window, after
which its own estimate read hold -526.0 ps and 123 slew violations) when the machine, with every database of this
run, was lost; no ECO of this route finished, and the top's
sign-off after an ECO, its views and its own checks have not run.
