Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and the setup
uncertainty, in ps. Columns that a stage does not reach are left empty. ``runs/signoff.csv`` holds the main
figures of the last recorded sign-off run of each level; ``signoff run --record`` writes it, and the check
``record`` compares later runs with it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``rti_tile_slvt_and_placed_repair`` (first)
     - tile
     - detailed placement
     - -90.1
     - -4,805
     -
     -
     -
     - 6,524 synthesized
   * - ``rti_tile_slvt_and_placed_repair`` (second)
     - tile
     - detailed placement
     - -2.3
     - -15.2
     -
     -
     -
     - 109.704 x 136.704 outline
   * - ``rti_tile_flow_checks``
     - tile
     - global placement and checks
     -
     -
     -
     -
     -
     -
   * - ``rti_top_bench_first``
     - top
     - RTL testbench
     -
     -
     -
     -
     -
     -
   * - ``rti_top_placed`` (hold register at the middle)
     - top
     - detailed placement
     - -0.25
     - -0.25
     -
     -
     -
     - 1114.176 x 293.568 outline
   * - ``rti_top_placed`` (tile views from the tile's tree)
     - top
     - detailed placement
     - -3.67
     - -8.78
     -
     -
     -
     - 260,782 with macros
   * - ``rti_tile_first_routed`` (v1)
     - tile
     - GDS and full sign-off
     - -13.8
     - -54.4
     - -3.5
     - 0
     - 0 beyond stock
     - 7,719 cells
   * - ``rti_tile_port_offset`` (v2)
     - tile
     - clock tree
     - -8.0
     -
     - 4.4
     -
     -
     -
   * - ``rti_tile_port_offset`` (v3)
     - tile
     - clock tree
     - -0.27
     -
     - 5.5
     -
     -
     -
   * - ``rti_top_clock_tree``
     - top
     - clock tree
     - -64.4
     -
     - -113.3
     -
     -
     -
   * - ``rti_tile_v3_signoff``
     - tile
     - GDS and full sign-off
     - -10.3
     - -92.6 (flow)
     - -23.2
     - 0
     - 0 beyond stock
     - 7,539 cells
   * - ``rti_own_checks_first``
     - top
     - clock tree, flat with the routed tile
     - -271.6 (flat)
     -
     - -136.4 (flat)
     -
     -
     -
   * - ``rti_tile_v4_signoff``
     - tile
     - GDS and full sign-off
     - -5.3
     - -15.9
     - 0.05
     - 0
     - 0 beyond stock
     - 7,558 cells
   * - ``rti_first_full_pass`` (placed-tile views)
     - top
     - clock tree, stopped (FLW-0997)
     -
     -
     -
     -
     -
     -
   * - ``rti_first_full_pass``
     - top
     - first pass of detailed routing, stopped
     - -61.3
     -
     - -29.4
     - 40,657
     - 78,750 after the first pass
     - 126,373 cells at the clock tree
   * - ``rti_top_corridor`` (global routes of single nets)
     - top
     - global route, experiments
     -
     -
     -
     - 867, then 0 with the corridor
     -
     -
   * - ``rti_tile_v5_signoff``
     - tile
     - GDS and full sign-off
     - 14.6
     - 0
     - -8.5
     - 0
     - 0 beyond stock
     - 7,559 cells
   * - ``rti_top_v2``
     - top
     - detailed routing, first try ended by the memory limit in its ninth pass
     - -61.3
     -
     - -29.4
     - 0
     - 39 after the fifth pass
     - 126,373 cells at the clock tree
   * - ``rti_tile_v5_eco``
     - tile
     - ECO on routed v5, GDS and full sign-off
     - 14.8
     - 0
     - 0.33
     - 0
     - 0 beyond stock
     - 7,560 cells
   * - ``rti_top_v2_signoff``
     - top
     - sign-off of routed v2, every check but drc
     - -131.9
     - -27,020
     - -94.2
     - 0
     - 39 (router)
     - 126,373 cells
   * - ``rti_top_eco``
     - top
     - ECO repair on routed v2; its detailed route stopped twice (DRT-1231)
     - -55.3 (estimate)
     -
     - -94.4
     -
     - 16,708 after its first pass
     -
   * - ``rti_top_v3``
     - top
     - ECO on routed v2: west end's clock matched again, hold buffers at the pins, every net routed again; the route
       was ended by the memory limit in its tenth pass
     - -39.9 (estimate)
     - -413 (estimate)
     - -25.4 (estimate)
     -
     - 46 after its ninth pass
     -
   * - ``rti_top_rtl_names``
     - top
     - sign-off's rtl check alone on the synthesized netlist, with and without read_slang --no-implicit-memories:
       fails 488 of 12,895 registers without it, passes with it
     -
     -
     -
     -
     -
     -
   * - ``rti_tile_v6``
     - tile
     - port registers' window centred at SS on the mean of all registers; routed, ECO, GDS and full sign-off:
       SIGNOFF PASS
     - 14.7
     - 0
     - 0.85
     - 0
     - 0 beyond stock
     - 7,560 cells
   * - ``rti_top_v4``
     - top
     - synthesis with read_slang --no-implicit-memories, on tile v6's views; global route
     - -81.5 (estimate)
     -
     - -110.9 (estimate)
     - 0
     -
     -
   * - ``rti_top_v5``
     - top
     - delay matching without overshoot; routed, GDS, sign-off of every check but drc (SIGNOFF FAIL, 19 pass), own
       checks and flat timing, on tile v6
     - -152.1
     - -12,460
     - -168.4 (TT)
     - 0
     - 37
     - 327,086 die
   * - ``rti_top_v5_eco``
     - top
     - routed v5's ECO routed again (133 violations), GDS, sign-off of every check but drc (SIGNOFF FAIL, 21 pass, IR
       inside its limit), own checks and flat timing
     - -290.6
     - -69,900
     - -74.4 (FF)
     - 0
     - 133
     - 327,086 die
   * - ``rti_top_slot_order``
     - top
     - vertex slots alternate between the banks: the workload without head start at 97.0% (57% before)
     -
     -
     -
     -
     -
     -
   * - ``rti_top_v6``
     - top
     - the slot order RTL, clock wires estimated on M7, HB delay cells for hold, west end fed from the trunk (v6e:
       global route overflow 48,814); the hold net rebuilt in the row channel (v6i: no overflow); early port
       registers delayed, the west end's delay ahead of its line (v6k): routed, no ECO, sign-off without drc SIGNOFF
       FAIL, 20 pass; skew 143.3 ps at SS and 90.3 ps at FF
     - -65.8 (sign-off, SS)
     - -1,099
     - -49.6 (sign-off, FF)
     - 0
     - 50 router violations
     - 1,114.176 x 293.568 die
   * - ``rti_top_intake_stage``
     - top
     - ray port behind a register stage, record events registered in the result stage: rate 100.0%, latency 106
       cycles (105 before), every bench run passes
     -
     -
     -
     -
     -
     -
   * - ``rti_top_v7``
     - top
     - the present RTL (ray port stage) and flow (rail feeds, scan-enable spine): 884 port registers, within 35.1
       ps of their mean after the clock tree by estimate; routed, before its ECO: sign-off without drc SIGNOFF FAIL,
       20 pass (lvs and levels fail only on their stale pending rows); shift mode met; IR 2.270%; skew 175.2 ps at
       SS and 121.1 ps at FF; scan shift PASS; flat: every hop and the turn met, lsu_in hold -27.5 ps at FF.
       After its ECO (route ended after iteration 6): SIGNOFF FAIL, 21 pass, lvs fails on a router short at a
       rail-feed stack; setup -396.5 ps from an HB1xp67 wire buffer of the ECO's repair, 341 endpoints; skew
       135.0 ps at SS and 99.6 ps at FF; flat: every hop and the turn met, entry hold -20.8 ps at FF
     - -361.4 before the ECO, -396.5 after (sign-off, SS)
     - -52,920 before, -18,110 after
     - -75.9 before, -84.0 after (sign-off, SS)
     - 0
     - 35 router violations before, 46 after
     - 1,114.944 x 293.568 die, 327,312
   * - ``rti_top_clock_v7c``
     - top
     - clock-tree stage alone on v7's placed database: SLVT BUFx12f every 130 um on the trunk and H-tree, the
       trunk's last buffer as the root; tile clock pins 461.3 ps at SS by estimate (625.8 in v7), the latest
       register about 780 ps
     -
     -
     -
     -
     -
     -
   * - ``rti_tile_clock_v7``
     - tile
     - clock-tree stage alone on v6's placed database: SLVT leaves of 30 flops, SLVT clock gates, delay stages
       on at most 8 flops; latest register 244.8 ps at SS from the pin by estimate (328.8 for v6's own tree),
       skew 75.6 ps, port window -40.6/+41.3 ps
     -
     -
     -
     -
     -
     -
   * - ``rti_top_divider_srt``
     - top
     - synthesis (CI rehearsal): radix-2 SRT dividers on a carry-save remainder, 87,604 cells in the top's
       synthesis from 107,853; every bench run passes, mutants 28 of 30 and 20 of 20
     -
     -
     -
     -
     -
     - 87,604 cells synthesized
   * - ``rti_top_mutants_below_match``
     - top
     - bench run ``r2`` closes entry 0 from each later entry after a cut subtriangle: mutants 29 of 30 and 20 of
       20 in control; the survivor is a constant select in the tile's leading-zero count
     -
     -
     -
     -
     -
     -
   * - ``rti_tile_v7``
     - tile
     - v6's placement with the faster clock tree through detailed route: port registers' mean 264.7 ps at SS
       (345.0), 1,801 hold buffers (4,109), 0 router violations; no ECO or sign-off yet
     - +2.2 (estimate)
     -
     -
     - 0
     - 0 router violations
     -
   * - ``rti_tile_v8``
     - tile
     - sign-off after its ECO: the present RTL from synthesis (63,296 cells, 122.424 x 152.448 um); SIGNOFF FAIL,
       24 pass; hold misses behind the port window's delay cells, port registers up to 58.6 ps from the mean
     - +6.2
     -
     - -23.4 (FF)
     - 0
     - 0 router violations; drc passes
     - 9,200.1 cells
   * - ``rti_tile_v8_eco2``
     - tile
     - sign-off after a second ECO of v8's route: clock edits on sign-off's parasitics (4 leaf flavours, 15
       delay-chain links out, one clock driver up a size), 8 hold buffers; every timing item passes, port skew
       41.0 ps at SS; the first run fails only on v8's pending rows and ``record``; with them removed, the
       ``--record`` run reads SIGNOFF PASS (26 checks)
     - +13.0
     -
     - +1.8 (FF)
     - 0
     - 0 router violations; drc passes
     - 9,198.4 cells
   * - ``rti_top_v8_trials``
     - top
     - global route of the present RTL on tile v8's views: 88,065 cells synthesized, 1,186.176 x 324.864 um;
       tiles' registers at 752.5 ps at SS after the clock tree; overflow crowding the turn region
     - -204.6 (estimate)
     - -22,045 (estimate)
     - -86.6 (estimate)
     - 39,626
     -
     - 165,223.7 synthesized
   * - ``rti_top_v8``
     - top
     - global route of the present RTL on the views of tile v8 after its second ECO, turn region 60 um under a
       soft blockage: 1,215.168 x 324.864 um; tiles' registers at 742.2 ps at SS after the clock tree; detailed
       route of eight passes in 3 h 48 min; sign-off's slack before the ECO (figures here); the ECO's repair
       ran, and its detailed route and every database were lost with the machine
     - -131.7
     -
     - -99.6 (FF)
     - 0
     - 56 after 8 router passes
     - 165,223.7 synthesized
   * - ``rti_tile_v8_rebuild``
     - tile
     - the tile of run ``rti_tile_v8_eco2`` built again on a new machine, eight threads: every figure the same;
       SIGNOFF PASS (26 checks, ``record`` 16 of 16 against runs/signoff.csv)
     - +13.0
     -
     - +1.8 (FF)
     - 0
     - 0 router violations; drc passes
     - 9,198.4 cells
   * - ``rti_top_v9`` (first try)
     - top
     - the present RTL on the tile's clock-tree views: their LEF has no M6 corridor (FLW-0917); global route
       overflowed; detailed route stopped
     - -143.7 (estimate)
     -
     - -5.6 (estimate)
     - 58,906
     -
     - 165,223.7 synthesized
   * - ``rti_top_v9``
     - top
     - the present RTL on the routed tile's views: global route overflowed by the turn (39,517) with the
       router's default critical nets, 0 with none; detailed route of eight passes in 1 h 17 min on twelve
       threads; finished before the ECO, and sign-off then read setup -837.1 ps and hold -380.5 ps from the
       west end's detours under no critical nets; global route with 30 congestion iterations and the default
       critical nets: 0 overflow, detailed route of eight passes in 1 h 28 min, sign-off before the ECO
       (figures here); the ECO's repair had begun when the machine and every database were lost
     - -352.5
     -
     - -465.0 (SS)
     - 0
     - 46 after 8 router passes, 41 M3 at rail via stacks
     - 165,223.7 synthesized
   * - ``rti_top_v10``
     - top
     - the present RTL on the tile's final views, built after the machine was replaced (tile rebuilt with every
       figure the same): global route 0 overflow, 1,013,125 um; detailed route of eight passes in 1 h 9 min on
       twelve threads; sign-off before the ECO (figures here); the ECO's repair stopped on an escaped net name
       in the router's report, mended and started again
     - -250.3
     - -9,853
     - -300.8 (SS)
     - 0
     - 45 after 8 router passes, all M3 at rail via stacks
     - 165,223.7 synthesized
