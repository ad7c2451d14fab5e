Top v7: the present RTL and flow, up to global route
=====================================================

Run ``rti_top_v7`` builds the top from synthesis at commit ``4a18e1e``'s RTL and flow (the ray port stage and
the registered record events of run ``rti_top_intake_stage``, the rail feeds in the floorplan stage, the
scan-enable spine and repair) on the views of tile v6 (``make rti_top-cts`` on eight threads, then ``do-grt``).
Routed v6k's databases were moved out of the build folder first. It reached global route in 33 minutes; it was
not routed in detail, since that takes some two hours and the session was ending.

.. code-block:: text

   synthesis                 107,853 cells (141,000 with buffers as Yosys counts them)
   floorplan                 [INFO FLW-0949] rail feeds: 84 via stacks added from M7 to M2 rails of VDD (8 shapes each)
                             [INFO FLW-0949] rail feeds: 84 via stacks added from M7 to M2 rails of VSS (8 shapes each)
   clock-tree stage          [INFO FLW-0942] scan enable: root, 4 spine, 36 branch and 675 leaf buffers
                             [INFO RSZ-0038] Inserted 4 buffers in 1 nets.
                             [INFO FLW-0979] top: hold net rebuilt from hold_q, 10 placement buffers removed, 8 column buffers in the row channel
                             [INFO FLW-0996] top: west end 936.2 ps, hold register 934.3 ps, array 922.3 ps (625.8 at the pins and 296.5 inside)
                             [INFO FLW-0962] port window: round 3, 884 port registers of 13472, from -35.1 to 32.7 ps of the mean 938.1 ps at SS; 1 beyond 35.0 ps
                             worst slack max -9.50     worst slack min -24.94      (v6k: -91.49 and -5.41)
   global route              0 / 0 / 0 overflow, 1,080,791 um (6 min 47 s)

With the ray port behind its stage, the port registers are 884 instead of 1,174: the subtriangle table's tag
comparison registers and the ray intake's queue control no longer take a port path. Setup after the clock-tree
stage's repair goes from -91.5 ps (v6k) to -9.5 ps by estimate; the setup repair's last worst endpoint was the
vertex intake's ready register. The worst hold, -24.9 ps, is the new ``record_sent`` register in the result stage,
which takes ``hit_ready`` from the port with a minimum input delay of 0, and which the stage's repair left.

Not done: the detailed route, finish, ECO and sign-off of v7.

Detailed route, finish and sign-off before the ECO
--------------------------------------------------

The detailed route of the global route above (ORFS ``do-5_2_route`` to ``do-5_route.sdc`` on eight threads, then
``make rti_top-from-finish``) took 1 h 45 min, 40.5 GB at its peak, and left 35 violations (routed v6k: 50). Then
``signoff run --only parasitics`` gave the ECO its parasitics, and ``signoff run`` with every check but ``drc``,
with ``--record`` and the tile's report of its whole sign-off on the present RTL (``-D tile_report=``), ran beside
the ECO's repair session (39 min on six threads).

.. code-block:: text

   SIGNOFF FAIL rti_top (not signed off): 20 passed; failed: lvs, levels; open: size, routing, ir, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   FAIL  lvs      fail pending/*: nothing fails under the pending row rti_top:lvs: remove the row
   FAIL  levels   fail pending/*: nothing fails under the pending row rti_top:levels: remove the row
   OPEN  size     97129 cells (at most 48000), buffers and ties aside
   OPEN  routing  rules/Metal_Spacing/M3: 35 (each between VDD or VSS and a signal, in the west end)
   OPEN  ir       drop/VDD: 2.2701 % (at most 2.25), 15.9 mV at u_tile[0] (189.621, 73.392); drop/VSS 2.0216 % passes
   OPEN  slack    setup/func/SS: -0.36139 ns, u_vtx_intake/read_pointer_q to u_table/slot_grid_z_q[58];
                  542 of 39135 endpoints miss, by 52.92 ns in all
                  setup/func/TT -0.1171 ns (44 endpoints), setup/func/FF -0.022501 ns (1 endpoint)
                  hold/func/SS -0.075856, TT -0.072543, FF -0.073956 ns, hit_ready to u_result/record_sent;
                  1047 of 39130 endpoints miss at FF; shift mode: setup met, hold as in func
   OPEN  clocks   port_skew SS 0.058585 ns (at most 0.044445), u_result/hit_sent at 0.9833, mean 0.9248, 4 of 883;
                  TT 0.050677, FF 0.046734; clock-pin slew at TT 96.098 ps (at most 60), 13 pins in the launcher
   OPEN  electrical  slew SS: 118 pins over, worst u_ray_intake/u_convert/scale_0[3]/D 0.824 ns (at most 0.32);
                  TT 48, FF 45
   figures: power_mw=499.77 setup_slack_ns=-0.36139 hold_slack_ns=-0.075856 die_area_um2=3.2731e+05

``lvs`` and ``levels`` pass in substance: the router left no short, and the tile's report is of the present RTL.
Both fail only because their pending rows still stood; the rows are removed. The shift SDC's crossing bound now
starts at core_clk's registers, and shift mode meets setup (routed v6k: -4.79 ns from ``scan_en``). The
scan-enable spine left two branch inputs just over the limit (330 and 326 ps), against 37 at up to 2.16 ns on v6k.
IR drop with the rail feeds in the floorplan is 2.270% on VDD, against 5.47% on v6k without them.

The worst setup path runs from the vertex intake's read pointer through a BUFx2 that drives 21 loads (354 ps) and an
HB4xp67 delay cell that the flow's hold repair (stage not traced) put on a shared net (283 ps); its launch register is
clocked 206 ps after its capture register, both in the west end. The slew misses are long routed nets behind small
drivers in the ray conversion, the loader and the vertex intake. The worst hold is the result stage's new
``record_sent`` register, which takes ``hit_ready`` from the port with a minimum input delay of 0 and is clocked
58.6 ps after the mean, the latest of the port registers.

The project's own checks on this database (``make check-skew-top``, ``check-pin-offset``,
``check-floorplan-top``, ``rti_top-image``):

.. code-block:: text

   slow  flop 13472 registers min 868.5 max 1005.9; SRAM max 1007.6; tile pins 593.9 to 633.7 ps, spread 39.8 ps
         insertion 76756 registers min 832.4 max 1007.6 mean 896.6 ps (limit 595.0); skew 175.2 ps (limit 100.0)
   fast  tile pins 402.5 to 434.9 ps; insertion max 665.5 ps, mean 586.0 ps; skew 121.1 ps
   check_pin_offset 6_final.odb: 11346 connections, offset total 0.000 um: PASS
   check_floorplan rti_top 6_final.odb: 115632 cells, SLVT 0.4%, utilization 44.4% of 49948 um2,
         outline 1114.944 x 293.568 um: PASS

Skew and insertion are worse than on routed v6k (143.3 and 957.9 ps at SS): the tiles' clock pins spread 39.8 ps
(29.9 on v6k), and the west end's SRAMs are the latest sinks. The layout picture ``runs/rti_top_routed.png`` is
of this database. The scan shift simulation of its netlist (``make check-scan-top RTI_SCAN_STAGE=6_final``, one
thread, beside the ECO's repair and route):

.. code-block:: text

   check_scan: rti_top chain 0 scan_in[0] -> scan_out[0], 15808 flops, not inverted
   (chains 1 to 3: 15824 flops each; chains 4 and 5: 6736; chain 6, the fabric chain: 80)
   SCAN PASS
   check_scan: simulation in 7495 s
   check_scan: PASS, rti_top

The ECO's repair
----------------

``make rti_top-eco-repair RTI_ABSTRACT_SOURCE=6_final`` with ``RTI_TOP_ECO_SPEF_DIR`` at the parasitics of
``signoff run --only parasitics`` on the routed database (12 min, beside the sign-off above), with the stage's
defaults (hold mended only at the endpoint pins):

.. code-block:: text

   [INFO FLW-0946] top eco: before repair, worst setup -361.4 ps, worst hold -75.5 ps
   [INFO FLW-0970] top eco: west end 987.0 ps, array 952.1 ps at SS, 30.0 ps a delay buffer: 1 of 1 taken out
   [INFO FLW-0971] top eco: west end 938.0 ps, array 952.0 ps at SS after the rematch
   [INFO FLW-0962] port window: round 0, 884 port registers of 13472, from -34.4 to 61.3 ps of the mean 938.0 ps at SS; 77 beyond 35.0 ps
   [INFO FLW-0962] port window: round 1, 884 port registers of 13472, from -34.1 to 35.0 ps of the mean 937.7 ps at SS; 1 beyond 35.0 ps
   [INFO FLW-0958] clock slew: 3 leaf nets over 55 ps at SS buffered at their sinks
   [INFO RSZ-0034] Found 95 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 95 nets.
   [INFO FLW-0946] top eco: after repair (placement estimates on the new nets), worst setup -24.1 ps, worst hold -58.5 ps
   [INFO FLW-0972] top eco: 3088 delay buffers at 1874 endpoints; 3 endpoints left under the hold margin
   [INFO FLW-0946] top eco: after hold at the pin, worst setup -24.1 ps, worst hold -0.8 ps
   [INFO FLW-0939] top eco: 35 supply via stacks taken out (280 shapes)
   [INFO FLW-0975] top eco: every signal wire destroyed (122065 nets); global route of the whole design
   global route   0 / 0 / 0 overflow, 1,098,548 um

The 35 stacks taken out are those under the router's 35 M3 violations; each strap stays joined to its rail on
the other rows. The figures above are the ECO session's own, with placement estimates on new nets.

The ECO's first detailed route stopped five minutes in, before its first pass:

.. code-block:: text

   [ERROR DRT-0222] Pin port_window_delay_7/Y is not visited by any guide
   (and five more port_window_delay cells)
   Error: eco_route.tcl, 52 DRT-0222

The port window had moved every load of those six delay cells to an earlier net of the same chain, so they drove
nothing, and the global route gave their outputs no guide. The ECO now takes such cells out after the port window
(commit ``218b7c2``), and its repair ran again from the same routed database:

.. code-block:: text

   [INFO FLW-0909] top eco: 6 idle delay cells of the port window taken out

Its second detailed route (``make rti_top-eco-route``, eight passes at most, eight threads, nothing else running
from its fifth pass on) ran 2 h 14 min and did not end:

.. code-block:: text

   pass          0       1      2      3    4    5    6    7
   violations    51305   7798   7478   414  70   46   46   (ended)
   Out of memory: Killed process 18837 (openroad.bin) total-vm:49685284kB, anon-rss:48976384kB

The eighth pass, the router's first on stubborn tiles, grew from 37 GB to 49 GB and the kernel ended it; the sixth
and seventh passes had left 46 violations. Run ``rti_top_v3`` met the same growth in its tenth pass. The ECO's
route now stops after seven passes (``RTI_ECO_ROUTE_ITERATIONS_rti_top``, commit after this run), which has not
yet been run. No post-ECO database exists, and routed v7 before its ECO (above) stays the latest signed-off top.

The third detailed route of the same repair (``make rti_top-eco-route`` with ``RTI_ECO_ROUTE_ITERATIONS_rti_top`` at
7, eight threads, alone) repeated the second pass for pass, and then started the stubborn-tiles pass anyway:

.. code-block:: text

   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 50% with 46 violations.
       elapsed time = 00:17:31, memory = 47206.50 (MB).
   VmRSS 46.0 GB, VmSwap 26.8 GB (a swap file added while it ran)

``-droute_end_iter`` names the last iteration, counted from 0, so 7 still ran iteration 7. With a swap file the
pass went on past the machine's memory, grew to 73 GB in all and spent its time waiting on swap, so it was stopped
at 50%. The route now ends after iteration 6 (commit ``2bafbdc``), whose 46 violations it had reached in both
routes, and ran again from the same repair.

The fourth route ended as set, in 2 h 23 min on eight threads (2 h 15 min in detailed routing, 40.1 GB at its
peak), with the CI rehearsal and clock-tree trials sharing the machine for its first two hours:

.. code-block:: text

   pass          0       1      2      3    4    5    6
   violations    51305   7798   7478   414  70   46   46
   [INFO DRT-0267] cpu time = 16:41:50, elapsed time = 02:15:30, memory = 33492.30 (MB), peak = 40117.84 (MB)

The 46 are all on M3 between a supply and a signal in the west end: 44 spacing and 2 shorts (VDD against a
loader net and a shear-divider net), 41 of them on scan-enable leaf nets. They sit at rail-feed stacks other
than the 35 that the ECO took out, so taking out stacks under the router's markers only moves them. The feeds'
M3 landings need a keep-out for signals, or another layer, in the floorplan stage; not done yet.

Flat timing of routed v7 before its ECO
---------------------------------------

``make RTI_CORES=2 flat-timing RTI_ABSTRACT_SOURCE=6_final`` on routed v7 before its ECO and the routed tile of run
``rti_tile_v6``, each copy's parasitics from the project's extraction, after the ECO's route had ended:

.. code-block:: text

   func SS  hops: setup 366.1 ps (3->4) to 417.5 ps, hold 47.6 ps (11->12) to 98.5 ps; turn setup 222.2, hold 223.5
            entry ->0 setup 18.7 ps (scan_in[2] to an SI pin), hold 53.8 ps
            lsu_in ->15, ->14, ->13 hold -11.2, -11.7, -22.5 ps; every lsu_in setup at least 90.8 ps
            hold spread  data 91.4 ps, capture clock 119.8 ps over 16 tiles
            FAIL: design: setup slack -361.4 ps at u_table/slot_grid_z_q[58]$_DFFE_PP_/D
            FAIL: design: hold slack -94.0 ps at u_result/record_sent$_SDFF_PP0_/D
   func FF  hops: setup at least 580.6 ps (3->4), hold 2.5 ps (11->12) to 40.7 ps; turn hold 136.6
            entry ->0 setup 204.3 ps, hold 16.0 ps
            lsu_in ->15 to ->10 hold -18.1, -18.4, -27.5, -8.4, -7.8, -3.3 ps
            FAIL: design: setup slack -22.5 ps at u_vbank1/u_macro/wd_in[39]
            FAIL: design: hold slack -82.4 ps at u_result/record_sent$_SDFF_PP0_/D
   shift SS whole design setup +169.7 ps (u_regs/u_core/count_q[174]), hold -94.0 ps (record_sent); hold on hop 11->12
            47.6 ps, the turn 223.5 ps, the entry 53.8 ps, as in func; the hops' worst setup is scan_en into a
            tile's SE pin, +2,910.9 ps
   shift FF whole design setup +501.0 ps, hold -82.4 ps; lsu_in hold as in func

Every tile-to-tile hop and the turn meet setup and hold at SS and FF; hop 11 to 12, which straddles the root, keeps
the least hold at FF (2.5 ps; 9.1 ps on routed v6). The entry into tile 0 now meets hold at FF (-13.0 ps on routed
v6). lsu_in into the north tiles misses hold by up to 27.5 ps at FF, as on v6 (30.1 ps). The design's worst hold,
-94.0 ps at SS by the project's extraction, is the result stage's record_sent, which sign-off reads at -75.9 ps.
Shift mode meets setup across the hierarchy (the first shift SDC fix read +179.3 ps on routed v6); its misses are
the func mode's hold misses. ``drc`` ran on this database on six threads beside flat timing and was stopped with
350 of its 672 windows done, since it could not end within the session; it has no verdict on v7.

Sign-off after the ECO
----------------------

``make rti_top-from-finish`` wrote the post-ECO database and GDS (9 min). ``signoff run`` with every check but
``drc``, ``--record`` and the tile's report of its sign-off on the present RTL ran from a clone at commit
``4a920c6``, whose RTL and testbench are those the database was built from (1 h 11 min on six threads, beside
``drc``):

.. code-block:: text

   SIGNOFF FAIL rti_top (not signed off): 21 passed; failed: lvs; open: size, routing, ir, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   FAIL  lvs      shorts: 1 shorts: VDD to u_launch/u_loader/net22223 to u_ray_intake/u_convert/u_shear_divider/_09931_
   OPEN  routing  rules/Metal_Spacing/M3: 44; rules/Short/M3: 2 (VDD and a signal at 42.314 127.710 um and
                  at 106.826 27.810 um)
   OPEN  ir       drop/VDD 2.2703 % (at most 2.25), 15.9 mV at u_tile[0] (189.621, 73.392); VSS 2.0216 % passes
   OPEN  slack    setup/func/SS -0.39654 ns, vtx_data[1] to u_vtx_intake/beat_q[257]; 341 of 39135 endpoints
                  miss, by 18.11 ns in all; TT -0.12397 ns (4 endpoints); FF met (+0.006714 ns)
                  hold/func/SS -0.084015, TT -0.0694, FF -0.064127 ns, vtx_data[3] to u_vtx_intake/beat_q[3];
                  462 of 39130 endpoints miss at FF; shift mode: setup met, hold as in func
   OPEN  clocks   port_skew SS 0.058531 ns (at most 0.044445), u_vtx_intake/beat_q[0] at 0.9267, mean 0.8681,
                  4 of 883; TT 0.057126, FF 0.055694; clock-pin slew 51.817 ps at TT passes
   OPEN  electrical  slew SS: 79 pins over, worst eco_hold_17129050/A 0.8195 ns (at most 0.32); TT 33, FF 20;
                  capacitance: 2 pins, wire28877/Y 36.13 fF (at most 23.04)
   figures: power_mw=500.19 setup_slack_ns=-0.396543 hold_slack_ns=-0.084015 placed_cells=118745

.. list-table::
   :header-rows: 1

   * -
     - before the ECO
     - after the ECO
   * - setup at SS (worst, endpoints, total)
     - -361.4 ps, 542, -52.92 ns
     - -396.5 ps, 341, -18.11 ns
   * - setup at TT, FF
     - -117.1 ps, -22.5 ps
     - -124.0 ps (4 endpoints), met
   * - hold at SS, TT, FF
     - -75.9, -72.5, -74.0 ps
     - -84.0, -69.4, -64.1 ps
   * - hold endpoints missing at FF
     - 1,047
     - 462
   * - port registers beyond 44.4 ps at SS
     - 4 of 883, up to 58.6 ps
     - 4 of 883, up to 58.5 ps
   * - clock-pin slew at TT
     - 96.1 ps (13 pins)
     - 51.8 ps, passes
   * - slew at SS, pins over
     - 118
     - 79
   * - router violations
     - 35
     - 46 (2 shorts)
   * - IR drop, VDD
     - 2.270%
     - 2.270%

The ECO's own estimate (setup -24.1 ps, hold -0.8 ps) did not hold. The worst setup path now runs from
``vtx_data[1]`` through ``wire28877``, an HB1xp67 delay cell that the ECO's ``repair_design`` put on a long wire
with four loads (36.1 fF, 0.71 ns slew, 226 ps), and then through the first of four hold buffers at the endpoint,
whose input slew makes it 295 ps. The ECO session reads its own Liberty and did not set the flow's don't-use
list, so repair took eight HB1xp67 cells as wire buffers. Both ECO stages now set it (commit ``7cfd08b``). The
worst hold is the next bit of the same bus. The LVS short and the routing markers are the route's 46 above.

The project's own checks on the post-ECO database (``make check-skew-top``, ``check-pin-offset``,
``check-floorplan-top``, two threads each):

.. code-block:: text

   insertion     76756 registers  min   820.4  max   955.3  mean   888.0 ps (limit 595.0)     (SS)
   skew         135.0 ps (limit 100.0)
   insertion     76756 registers  min   530.8  max   630.4  mean   580.5 ps (limit 595.0)     (FF)
   skew         99.6 ps (limit 100.0)
   total    11346 connections  offset total 0.000 um
   check_floorplan rti_top 6_final.odb: 118745 cells, SLVT 0.4%, ... utilization 44.8% of 49948 um2 ... PASS

The ECO's clock rematch took the west end from 987.0 to 938.0 ps, so the top's flops now sit at 820.4 to 930.5
ps at SS and the SRAMs at up to 933.3 ps; the tiles' registers are where they were (834.0 to 955.3 ps, against
832.4 to 953.7 ps), and the latest register is now a tile's. Skew meets 100 ps at FF (99.6 ps) and misses it at SS (135.0 ps).

Flat timing (``make RTI_CORES=2 flat-timing RTI_ABSTRACT_SOURCE=6_final``, the project's extraction, the tile of
run ``rti_tile_v6``):

.. code-block:: text

   func SS  whole design setup -428.4 ps (u_vtx_intake/beat_q[257]), hold -56.1 ps (u_vtx_intake/beat_q[3])
            hops: setup at least 365.7 ps (3->4), hold at least 46.4 ps (11->12); turn setup 221.9, hold 236.1
            entry ->0 setup 41.2 ps, hold -1.5 ps (u_launch/lead_out[36] to u_tile[0]/lead_q[36])
            lsu_in hold at least 10.3 ps (->8)
   func FF  whole design setup -17.1 ps, hold -42.7 ps; hops hold at least 1.5 ps (11->12); turn hold 134.9
            entry ->0 hold -20.8 ps; lsu_in hold -0.1 ps (->15) and -0.9 ps (->12), the rest at least 0.1 ps
   shift    setup +179.0 ps at SS and +510.8 ps at FF; hold as in func

Every tile-to-tile hop and the turn meet setup and hold at SS and FF. The ECO's hold buffers at the tiles' bus
inputs brought lsu_in from -27.5 ps to -0.9 ps at FF, and the entry into tile 0 now misses hold by 20.8 ps at FF
(16.0 ps of margin before the ECO).

``signoff run --only drc`` on six threads, from the same clone, beside the sign-off above (1 h 49 min):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6531 s
   pass gds/wires 0 wires, vias or pins of the database are missing from the GDS
   pass gds/cells 0 cells differ between the GDS and the database
   pass deck ran 258 rules
   note: the deck ran on 672 of the die's 3360 windows; --seed draws others
   note: 959616 markers lie in 19 rules that stock blocks break too, and are not judged

So ``drc`` has a verdict on v7 for the first time: it passes on its 672 windows. The windows are a fifth of the
die, and we have not checked whether any holds one of the router's 46 M3 markers, which ``routing`` and ``lvs``
report.

Not run on the post-ECO database: the scan shift simulation (about two hours on one thread; its chains are those
of the pre-ECO netlist, which passed).
