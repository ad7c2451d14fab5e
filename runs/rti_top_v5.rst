Top v5: the clock tree matched again, routed on the views of tile v6
===================================================================

Run ``rti_top_v5`` starts from run v4's placed database (synthesis with register names kept, on the views of tile
v6) and runs the clock tree, global and detailed routing and the finish stage again (``make rti_top-from-cts``,
eight threads), with commit ``1e3e60b``: a round of the clock tree's delay matching now fills four fifths of the
west end's gap at most.

In run v4 the first round put 19 delay buffers ahead of the west end for a 592 ps gap; they gave 680 ps, and the
array was then delayed 113 ps to meet the west end, which is why the array's clock reached the tiles' pins 98 ps
later than in run v2. Here the first round takes 15 and the second none:

.. code-block:: text

   run v4: [INFO FLW-0996] top: west end 1155.7 ps, hold register 1169.1 ps, array 1156.8 ps (860.3 at the pins and 296.5 inside)
           [INFO FLW-0999] top: 31 delay buffers match the west end and the hold register to the array
           worst slack max -81.46   worst slack min -110.87
   run v5: [INFO FLW-0996] top: west end 1031.9 ps, hold register 1056.0 ps, array 1043.7 ps (747.2 at the pins and 296.5 inside)
           [INFO FLW-0999] top: 24 delay buffers match the west end and the hold register to the array
           [INFO RSZ-0032] Inserted 1330 hold buffers.   (run v4: 1893)
           worst slack max -60.00   worst slack min -99.89
   4_1_cts 11 min 47 s (3.8 GB); 5_1_grt 8 min 5 s (5.2 GB): 12.50% of the resources used, no overflow,
   1,099,447 um of wire

The figures above are the flow's own, at SS with placement estimates and derates included. The worst hold is the
ray intake's record register from its input port.

Port registers on the clock tree
--------------------------------

A session of its own on the clock-tree database (placement estimates, the functional SDC read after the tree as
sign-off reads it) found the 1,174 registers on core_clk's port paths from -31.8 to +113.4 ps of the mean clock
arrival at SS (derated arrivals, mean 1,040.5 ps), 272 of them more than 35 ps after it: the vertex intake's 256
beat registers (+35.4 to +63.1 ps) and the ray intake's 16 query tags (+112.1 to +113.4 ps). Both sit under a
clock gate that the tree put behind a chain of its own delay buffers (``delaybuf_21`` to ``delaybuf_25``). The
port window step (``top_port_window.tcl``, commit ``43e1093``) moves the two gates' clock inputs up their own
clock paths, by 65.6 and 126.7 ps at the driver, and then finds the port registers from -32.2 to +30.6 ps of the
mean. This run's route was started before that step existed, so its tree does not have it; the ECO stage does.

Detailed route and finish
-------------------------

Eight threads, stopping after the seventh pass as the configuration sets (1 h 47 min, 42.7 GB peak):

.. code-block:: text

   pass        0       1      2     3     4     5     6
   violations  51,684  7,980  7,242  504   205   110   87   then 37 in the router's last report
   time (min)  27      32     19     13    5     3     2
   871,210 um of wire, 1,275,194 vias

The 37 violations left, from the router's report: 23 M3 spacing between scan-enable leaf nets and VSS, and
four more on M3 between signal nets and a supply (two spacing, two shorts); on M2 three end-of-line keep-outs and one end-of-line spacing between ``entry_slot[0]`` and
``entry_slot[6]``, and one short inside the subtriangle table; on M6 at tile 7 two shorts (one to the tile) and
three end-of-line keep-outs of ``tile_trail_in[2833]`` against ``tile_trail_in[2862]``. Run v2 left 39 of the same
kinds. Finish and GDS ran through (``6_final.gds`` streamed again from the mended DEF).

Own checks on the routed top
----------------------------

``make check-skew-top`` (sign-off-style extraction of the routed top, the tile's own insertion from its run v6
report), FAIL on both limits:

.. code-block:: text

   slow: flop 13209 registers  min 909.6  max 1208.2  mean 987.5 ps; SRAMs 968.5 to 981.7 ps
         latest 1208.2 ps at u_vtx_intake/beat_q[0]$_DFFE_PP_/CLK, earliest 909.6 ps at hold_q$_SDFF_PP0_/CLK
         tiles' registers 835.4 to 935.3 ps (pins 597.0 to 615.2 ps, 276.3 ps inside on average)
         insertion 76,493 registers  min 835.4  max 1208.2  mean 901.9 ps (limit 595.0); skew 372.7 ps (limit 100.0)
   fast: insertion min 496.4  max 728.2  mean 565.7 ps; skew 231.8 ps; tile pins 398.0 to 411.4 ps

On the routed wires the H-tree reaches the tiles' pins at about 606 ps at SS, against 747 ps in the clock-tree
stage's placement estimate, so the array's registers arrive about 100 ps before the west end's mean; the vertex
intake's beat registers arrive another 220 ps after that mean. The ECO's clock rematch and port window steps
answer both.

``make check-pin-offset``: PASS, 11,346 connections, total offset 0.000 um. ``make check-floorplan-top
RTI_CHECK_STAGE=6_final``: PASS; 123,504 cells, SLVT 0.8%, 13,289 scan flops on the chains (core_clk 6,604 and
6,605, fabric_clk 80), utilization 45.2% of 49,731 um2, outline 1,114.176 x 293.568 um, 9,810 hop pins checked. ``make rti_top-image RTI_IMAGE_STAGE=6_final RTI_IMAGE_TAG=routed`` wrote
``runs/rti_top_routed.png``.

Sign-off of the routed top
--------------------------

``signoff run signoff/rti_top.toml --only`` every check but ``drc`` ``--record -D
tile_report=build/signoff/rti_tile_v6_final/report.json -j 10`` (folder ``build/signoff/rti_top_v5_signoff``, 55
minutes): SIGNOFF FAIL, with ``drc`` not run. 19 checks pass, 5 are not applicable, 2 fail only on their pending
rows, and 7 are open:

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim equiv structure crossings placement macros grid power corners
         parasitics sdc constrained exceptions goals (19), and rtl and levels in substance (below)
   FAIL  rtl      6 of 7: every register matches; only the pending row rti_top:rtl fails, with nothing under it
   FAIL  levels   only the pending row rti_top:levels fails, with nothing under it (the tile's own run v6 judged its GDS)
   OPEN  size     96,324 cells, buffers and ties aside (at most 48,000)
   OPEN  routing  37 violations (27 M3, 5 M2, 5 M6); 4 shorts
   OPEN  ir       9.16% on VDD (64.1 mV at clock_west_delay_7, 3.6 um from the west edge), 7.76% on VSS
   OPEN  lvs      4 shorts, the router's; 6 of 7 items pass
   OPEN  slack    setup func SS -152.1 ps (ray_valid to u_ray_intake/count_q[1]), TT -52.2 ps, FF -0.9 ps;
                  hold func -168.2 ps SS, -168.4 ps TT, -167.3 ps FF (vtx_data[0] to u_vtx_intake/beat_q[0]);
                  output hold -2.0 ps at SS (lsu_out[474]); shift setup -4.81 ns SS from scan_en
   OPEN  clocks   port registers 220.7 ps (SS), 198.4 ps (TT), 184.8 ps (FF) from the mean, against 44.4 ps,
                  276 of 1,173 over, u_vtx_intake/beat_q[0] the latest; clock-pin slew 152.6 ps at TT, 14 pins over 60 ps
   OPEN  electrical  189 pins over the 320 ps slew limit at SS; scan_en_branch_37/A 2.31 ns
   N/A   frozen rebuilt antenna faults record (record: the top's figures written to runs/signoff.csv for the first time)

   power 500.9 mW at TT (the 16 tiles and 4 SRAMs 448.0 mW, the clock network 15.8 mW); coverage 100% of lines and
   branches; mutants 90% (control 100%); 107,018 cells synthesized; utilization of the whole core 82.5% with macros

The routing check's M3 items are those of the router's report: scan-enable leaf nets against VSS at the grid's via
stack landings in the west end. The cells over the IR limit (767 on VDD, 513 on VSS, from sign-off's voltage
files) lie in the west end, most in the rows between y = 80 and 100 um and between y = 180 and 200 um, next to
the SRAM columns; run ``rti_top_v2_signoff`` traced such drops to the rows under each SRAM's halo, which pdngen
leaves without via stacks from the M7 straps. The worst cell is in the west end's clock delay chain, 3.6 um from
the west edge. The rtl check now passes on the routed netlist: ``--no-implicit-memories``
(run ``rti_top_rtl_names``) took the 506 unmatched registers of run v2 away.

Flat timing
-----------

``make flat-timing RTI_ABSTRACT_SOURCE=6_final`` (both levels extracted from their final databases, four sessions;
FAIL in each):

.. code-block:: text

   func SS   design setup -139.8 ps (u_table/entry_closed[10]), hold -246.7 ps (u_vtx_intake/beat_q[0])
             entry into tile 0 setup -41.3 ps (scan_in[1] to u_tile[0]/lead_q[85] SI), hold +112.8 ps
             hops 3->4 setup +381.0 / hold +76.2 ps, 11->12 +392.3 / +64.5 ps, turn 7->8 +221.9 / +231.7 ps;
             15 hops: setup at least +221.9 ps, hold at least +64.5 ps; bus and LSU columns: setup at least +21.4 ps
   func FF   design setup -35.4 ps (u_ray_intake/count_q[1]), hold -146.2 ps (u_vtx_intake/beat_q[0]);
             hops: hold at least +16.2 ps (11->12), bus columns at least +16.1 ps
   shift SS  design setup -4,731.8 ps (scan_en to u_regs/request_data_q[25] SE), hold -246.7 ps
   shift FF  design setup -4,196.7 ps, hold -146.2 ps
   hold distribution into the tiles at SS: data 1,022.6 to 1,074.1 ps, capture clock 910.9 to 1,008.7 ps

Every tile-to-tile hop, the turn and every bus crossing meet setup and hold at SS and FF in both modes.

ECO on routed v5
----------------

``make rti_top-eco-repair RTI_TOP_ECO_SPEF_DIR=build/signoff/rti_top_v5_signoff/parasitics`` (commit ``101dd0d``,
eight threads), with sign-off's SS and FF parasitics; its own estimates, with the moved and new nets timed
without their new wires or by placement:

.. code-block:: text

   before repair              worst setup -151.4 ps, worst hold -170.2 ps
   clock rematch              west end 1,049.1 ps, array 945.4 ps at SS, 35.9 ps a delay buffer: 3 of 15 taken out
                              (the west end then reads 844.5 ps, its new wires untimed)
   port window, round 0       1,174 port registers from -42.1 to +212.8 ps of the mean, 483 beyond 35 ps
                              moved: the vertex intake's second gate 131.3 ps earlier, one leaf under it 130.3 ps,
                              the ray intake's gate 95.7 ps, five leaves of core_clk_regs 56.8 to 60.6 ps
                              the vertex intake's first gate (-42.1 to +53.1 ps) and one leaf under it: no nearer net
   port window, round 1       -91.9 to +56.6 ps, 361 beyond 35 ps (derated; sign-off's limit is 44.4 ps underated)
   clock-pin slew             6 leaf nets buffered at their sinks, 4 SRAM leaves left
   repair                     96 slew violations, 34 buffers; setup -44.9 ps, hold -81.2 ps
   hold at the pin            862 delay buffers at 539 endpoints, 513 left under the margin (tile 0's scan inputs,
                              whose setup is 8.5 to 12.0 ps, and bus inputs with both setup and hold at -4 to -8 ps)
                              worst setup -44.9 ps, worst hold -38.1 ps
   rail feeds                 84 via stacks on each of VDD and VSS under the SRAM halos
   routing markers            27 supply via stacks taken out; 24,407 signal nets routed again

The incremental global route after these changes (24,407 nets, one thread) had not ended 70 minutes in, and was
stopped. Since the ECO destroys every signal wire before its detailed route anyway, it now destroys them first and
routes the whole design globally on all threads (commit ``4d29542``). Run again so (six threads, 18 minutes in all,
the same estimates as above):

.. code-block:: text

   [INFO FLW-0975] top eco: every signal wire destroyed (115490 nets); global route of the whole design
   Total         12025716       1560130           12.97%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1139554 um
   [INFO GRT-0303] Global routing runtime = 00:03:27

The ECO's detailed route (``make rti_top-eco-route``, eight passes, some 43 GB alone on the machine) was started
from ``5_4_eco.odb`` after the DRC run below, with the scan shift simulation of routed v5 stopped for its memory.
Its pin access took 27 minutes, and its first pass began at 03:31; at the pace of run v5's own route it would not
have ended before the session's stop, so it was stopped in that pass and the machine given to the DRC check of the
grid via step below. ``5_4_eco.odb`` predates that step; the next ECO run makes it again with the step.

A session of its own on ``5_4_eco.odb`` with the global route's parasitics (the functional SDC read after the
tree, both corners) reads: port registers from -73.1 to +148.8 ps of the mean at SS (derated), 316 beyond 35 ps;
worst setup -399.5 ps (``ray_valid`` into the ray intake's count register), worst hold -96.7 ps (scan inputs in
the subtriangle table), 34 register clock pins over 55 ps of slew at SS. The estimates before detailed routing
have read this top's wires slower than the extraction after it (the clock-tree stage's placement estimate put the
tiles' pins at 747 ps at SS, the extraction of the routed top at 597 to 615 ps), so these figures bound the ECO
loosely; its detailed route and sign-off will give the figures that count.

DRC of routed v5
----------------

``signoff run signoff/rti_top.toml --only drc -j 8`` on routed v5's GDS (folder ``build/signoff/rti_top_v5_drc``,
68 minutes; the deck ran on 672 of the die's 3,360 windows): FAIL, 3 of 4 items pass.

.. code-block:: text

   fail rule/V6.S.1-2-3: 149126 of 'Min. spacing between V6 : 45nm' at (42.57, 122.31) in rti_top, (42.51, 122.31)
        in rti_top, (48.01, 122.31) in rti_top and 149123 more; stock blocks have none (in the grid's via arrays,
        give add_pdn_connect a wider -cut_pitch)
   note: 969717 markers lie in 19 rules that stock blocks break too, and are not judged

The first markers are 0.06 um apart along x, which fits V6 cuts of 0.032 um at the technology file's 0.034 um
spacing; the deck asks 0.045 um. Of the 183,471 markers in the 672 windows' reports (the windows overlap), some
170,000 lie in the west end and most of the rest in the turn region, where the top's own grid runs its M2 to M7
stacks. The final DEF's via list has one generated V6 via with cuts closer than 45 nm,
``via6_7_544_36_1_8_66_66`` (rule M7_M6, eight cuts in a row, 34 nm apart), used by those stacks; the M6 to M7
vias of the tile and SRAM grids have their cuts 48 nm apart. ``grid_via_spacing.tcl`` (commit ``9791cf3``) gives
that via 45 nm and seven cuts in the same 0.494 um span; it runs after pdngen, in the ECO, and on a saved database
(``make rti_top-grid-vias``). The DRC deck has not run again on a database with it.
The scan shift simulation of routed v5 was stopped after the DRC run, its memory wanted for the ECO's route.

Then ``make rti_top-grid-vias RTI_GRID_VIA_STAGE=5_route`` on routed v5's own database (``via6_7_544_36_1_8_66_66``:
V6 cut spacing 34 to 45 nm, cuts 1 x 8 to 1 x 7; the final DEF then lists it with ``CUTSPACING 45 34`` and
``ROWCOL 1 7``), ``make rti_top-from-finish``, and the DRC deck again (``-j 14``, folder
``build/signoff/rti_top_v5g_drc``, 44 minutes, the same 672 windows):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2650 s
        note: the deck ran on 672 of the die's 3360 windows; --seed draws others
        note: 948488 markers lie in 19 rules that stock blocks break too, and are not judged

The other checks of sign-off have not run on this GDS; it differs from the one they judged only in that via.

Last, the ECO's repair ran again with the grid via step (``make rti_top-eco-repair``, the same parasitics, 16
minutes): the same estimates as before (setup -44.9 ps, hold -38.1 ps), the via changed as above before the rail
feeds, and the same global route (1,139,554 um). Its ``5_4_eco.odb`` is kept in ``build/rti_top`` for the ECO's
detailed route, which has not run.

