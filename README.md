# thrapston-rti

thrapston-rti is the displaced micro-mesh triangle intersector of one streaming multiprocessor's RT core. Every
core cycle it tests one ray against a whole level-2 subtriangle of 16 micro-triangles and returns the closest hit,
as a 128-bit record, in ray arrival order. It is built in ASAP7 at 1.125 GHz as a hierarchical block: 16 copies of
one hardened tile (`rti_tile`, one micro-triangle each, chained) and a top level (`rti_top`) with four
`fakeram7_64x256` SRAMs, the ray and vertex intakes, the launcher, the result stage and a 32-bit AHB-Lite register
slave. The load-store unit's 512-bit return bus passes through the tiles from the north edge to the south edge.

![the routed top](runs/rti_top_routed.png)

The routed top of run `rti_top_v7` (after its ECO): the west end with its two SRAM columns, two rows
of eight tiles with the row channel between them, and the turn region at the east end; the M7 to M9 supply
straps cover the picture. The routed tile is in `runs/rti_tile_routed.png` (run `rti_tile_v6`), the top after its
clock tree in `runs/rti_top_clock_tree.png`.

**Status: not signed off.** This is the first full pass.

- Tile: run `rti_tile_v6`. Its clock-tree stage centres the port registers' window at SS on the mean arrival of
  all registers, by delaying the earliest internal leaf groups. The routed tile went through its ECO, and a whole
  `signoff run` with `--record` reads SIGNOFF PASS (25 checks pass). The port registers lie within 43.98 ps of the
  mean at SS, against 44.44 ps. Setup is +14.7 ps at SS, hold +0.85 ps at FF, and the tile's own skew check reads
  81.6 ps at SS and 52.6 ps at FF.
- Top: run `rti_top_v7` built the top from synthesis on the RTL before the SRT dividers (the ray port behind a
  register stage, the sent-record events registered: run `rti_top_intake_stage`) and the flow of that time (rail
  feeds in the floorplan, scan-enable spine), routed it, and took it through its ECO. The ECO's detailed route
  ends after iteration 6, since its stubborn-tiles pass outgrew the machine's memory twice. Sign-off of the
  post-ECO database, without `drc`: SIGNOFF FAIL, 21 checks pass. `lvs` fails on one short, VDD against two
  signal nets on M3 at rail-feed stacks, which are also 2 of the route's 46 violations (all M3, supply against
  signal, in the west end). Setup is -396.5 ps at SS (341 endpoints, -18.11 ns in all; -52.92 ns before the
  ECO) and met at FF; the worst path runs through an HB1xp67 wire buffer that the ECO's repair took because its
  session had no don't-use list, which both ECO stages now set. Hold is -84.0 ps at SS and -64.1 ps at FF on the
  vertex intake's input bus (462 endpoints at FF, 1,047 before the ECO). The clock-pin slew now passes (51.8
  ps); 4 port registers stay up to 58.5 ps from the mean; 79 pins are over the slew limit at SS; IR is 2.270%
  against 2.25%; shift mode meets setup.
- The top's own checks after the ECO: skew 135.0 ps at SS and 99.6 ps at FF, insertion 955.3 ps at SS and 630.4
  ps at FF (175.2, 121.1, 1,007.6 and 665.5 ps before the ECO), pin offsets 0.000 um over 11,346 connections, and
  the floorplan check passes. Flat timing meets every hop and the turn at SS and FF (hold at least 1.5 ps at FF,
  hop 11 to 12); the entry into tile 0 misses hold by 20.8 ps at FF and lsu_in by at most 0.9 ps. The scan
  shift simulation passed on the pre-ECO netlist and was not run after the ECO. The kit's DRC deck found nothing
  in the judged rules on 672 of the die's 3,360 windows of routed v6, and `drc` passes on its 672 windows of v7
  after its ECO (record `rti_top_v7`).
- The SRAM (`fakeram7_64x256`) has a typical Liberty view only. Its SS and FF arcs are that view with the cell
  delays derated by 10% either way, and the four SRAMs are empty cells in the merged GDS, because the platform has no
  layout for them. The top's setup, hold, clock insertion and skew, power, `drc` and `lvs` figures rest on that model
  and are estimates.
- Changes made since routed v7, not yet through the flow past the stage named: the three dividers are radix-2
  SRT dividers on a carry-save remainder, and the top synthesizes to 87,604 cells from 107,853 (record
  `rti_top_divider_srt`, synthesis); the top's trunk and H-tree repeat an SLVT BUFx12f every 130 um, which brings
  the tile clock pins from 626 to 461 ps at SS by estimate (record `rti_top_clock_v7c`, clock-tree stage); the
  tile's tree has SLVT leaves of 30 flops under SLVT clock gates, which brings its latest register from 328.8 to
  244.8 ps after its pin at SS by estimate (record `rti_tile_clock_v7`, clock-tree stage). With both trees the
  latest register would come at about 692 ps, against 595 ps.
- Input paths lose some 93 ps of their budget to the 5% derates on the top's 940 ps clock latency, which they do not
  share with a launching register; insertion above 595 ps is the root of the skew and input-path budgets.
- The vertex slots alternate between the two banks (run `rti_top_slot_order`): without a head start for the
  decoder the rate is 97.0%, from 57%.
- Every miss stands in `signoff/pending` and in the table below. RTL freeze is not declared.

## Targets and results

Figures name the run record in `runs/` that made them; `runs/index.rst` lists every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 888.9 ps, WNS within 45 ps at placement | tile +14.7 ps at sign-off (routed, after its ECO); top (estimate: SRAM typical view) -396.5 ps at sign-off, 341 endpoints, -124.0 ps at TT and met at FF (routed v7 after its ECO: an HB1xp67 wire buffer of the ECO's repair on the vertex input bus); -361.4 ps before the ECO | `rti_tile_v6`, `rti_top_v7` |
| hold | 0 at every corner | tile +0.85 ps at FF at sign-off; top (estimate: SRAM typical view) -84.0 ps at SS, -69.4 ps at TT and -64.1 ps at FF (vtx_data into the vertex intake's beat registers), 462 endpoints at FF, at sign-off (routed v7 after its ECO) | `rti_tile_v6`, `rti_top_v7` |
| ray-triangle tests per tile-cycle | 100% | 100% with the decoder ahead; 97.0% without (open) | bench `workload`, `rti_top_slot_order` |
| ray entry to hit record | at most 110 cycles | 106 | bench `workload` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor is a constant select) | `rti_top_mutants_below_match` |
| coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 100% (100% of 1,063 lines and 405 branches on the present RTL) | `rti_tile_v6`, `rti_top_v6`, `rti_top_intake_stage` |
| tile cells | estimate 24,000, limit 48,000 | 50,819 synthesized; 59,088 in the routed tile after its ECO; signoff `size` passes | `rti_tile_v6` |
| top cells of its own | estimate 16,000, limit 32,000 | 97,129 in the routed top, buffers and ties aside (signoff `size`, open); 118,745 cells in all in routed v7 after its ECO; 107,853 synthesized; 87,604 synthesized with the SRT dividers (not yet placed) | `rti_top_v7`, `rti_top_divider_srt` |
| clock insertion delay | at most 595 ps | tile mean 276.3 ps at SS (320.0 ps at the latest register), 164.4 ps at FF (routed); top (estimate: SRAM typical view) 955.3 ps at SS and 630.4 ps at FF from the port to the last register, tiles included (mean 888.0 ps at SS; routed v7 after its ECO); about 692 ps at SS by placement estimate with the faster trees at both levels (not yet routed) | `rti_tile_v6`, `rti_top_v7`, `rti_top_clock_v7c`, `rti_tile_clock_v7` |
| clock skew | at most 100 ps | tile 81.6 ps at SS, 52.6 ps at FF (routed); top (estimate: SRAM typical view) 135.0 ps at SS and 99.6 ps at FF over 76,756 registers (routed v7 after its ECO: the top's flops 820.4 to 930.5 ps at SS, the SRAMs up to 933.3 ps, the tiles' pins 595.5 to 635.3 ps); 175.2 and 121.1 ps before the ECO | `rti_tile_v6`, `rti_top_v7` |
| port flop offset in the tile | inputs 30 ps before outputs at FF | 34.9 ps between the group means at FF (routed v6, sta with sign-off's parasitics); port registers within 43.98 ps of the mean at SS, 35.35 ps at TT and 30.24 ps at FF, against sign-off's 44.44 ps | `rti_tile_v6` |
| SLVT share | at most 28% | tile 12.1%, top 0.4% (routed) | `rti_tile_v6`, `rti_top_v7` |
| utilization | tile 58%, top 52% | tile 52.7%, top 44.8% of the west end, turn and strips (routed v7, after its ECO) | `rti_tile_v6`, `rti_top_v7` |
| power at the workload | | tile 25.95 mW at TT (16.6 internal, 9.2 switching, 0.12 leakage; 7.45 in the clock network); top (estimate: SRAM typical view) 500.2 mW at TT (routed v7 after its ECO; the SRAMs and tiles 447.6 mW of it, the clock network 16.7 mW) | `rti_tile_v6`, `rti_top_v7` |
| IR drop | tile 0.75%, top 2.25% | tile 0.30% (2.13 mV); top 2.270% on VDD (15.9 mV, in tile 0) and 2.02% on VSS with the rail feeds in the floorplan (routed v7 after its ECO); 5.47% without them (routed v6) | `rti_tile_v6`, `rti_top_v7`, `rti_top_v6` |
| pin offsets | 0 | 0.000 um over 11,346 connections (routed top) | `rti_top_v7` |
| flat timing, hops | met | routed v7 after its ECO: every hop and the turn meet setup (at least 221.9 ps at SS, the turn) and hold (at least 1.5 ps at FF, hop 11 to 12) in func mode; the entry into tile 0 misses hold by 1.5 ps at SS and 20.8 ps at FF; lsu_in hold at least -0.9 ps at FF; the design (estimate: SRAM typical view): setup -428.4 ps at SS and -17.1 ps at FF, hold -56.1 ps at SS and -42.7 ps at FF (vtx_data into the beat registers) | `rti_top_v7` |

Both cell counts are far above the estimates. The tile's count is dominated by its eleven Booth multipliers and
their buffering, and the top's by the conversion and result dividers. They are reported as they are; nothing was
added or removed to move them. The sizing rule (the allowed `TILES` whose total comes nearest 400,000) would give 12
with these counts. `TILES` stays 16, because the requirements also fix the return bus at 64 bits through each of
eight tile columns, which two rows of six or seven tiles cannot carry. That conflict is open and listed in
`signoff/pending`.

### RTL freeze and proposed outlines

RTL freeze is not declared. The top's `rtl`, `equiv`, `bench`, `coverage` and `mutants` checks pass on the routed
netlist of run `rti_top_v7`. The RTL has changed since: the three dividers are SRT dividers (record
`rti_top_divider_srt`), which the flow has not yet taken past synthesis, and the testbench's run `r2` has a new
case (record `rti_top_mutants_below_match`). The runs still call for RTL change: the top's own cells stay far
above the `size` limit (87,604 synthesized with the SRT dividers, against 48,000 after routing), and the rate
without head start is 97.0%. Coverage stays out of CI until freeze.

The outlines that the routed areas give, by the plan's rules (arithmetic not scripted, from the figures of the runs
named):

- Tile: the routed tile's cells and taps take 7,618 um2 (52.7% of a 107.514 x 134.460 um core, run
  `rti_tile_v4_signoff`). At 58% the core is 13,134 um2; with the height 1.25 times the width the core width is
  102.50 um; adding the 1.08 um edge margins and rounding the width to 0.048 n + 0.024 um (n = 2,180) and the
  height to the 0.192 um grid gives **104.664 x 130.368 um, 13,645 um2** (now 109.704 x 136.704 um, 14,997 um2).
- Top: with that tile and 9.912 um and 9.984 um channels, the pitch is 114.576 x 140.352 um and the array
  906.696 x 270.720 um. The outline's height is two pitches and 0.192 um, 280.896 um. The top's cells and SRAMs
  after its clock tree take 22,727 um2 (45.7% of 49,731 um2, run `rti_first_full_pass`); at 52% they need
  43,706 um2 outside the array. The turn region (30.234 um wide) and the strips above and below the array keep
  their widths and take 11,574 um2, which leaves the west end 117.28 um wide (the SRAM columns need 100.72 um), so
  the array starts at x = 120.192 um. This gives **1,060.032 x 280.896 um, 297,759 um2, 3.77:1** (now
  1,114.176 x 293.568 um, 327,086 um2). The top's area will grow by its repair after routing, which has not run.

## Using the repository

Tools: `signoff` (the machine's sign-off command, required), Verilator 5, Icarus 13, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the ASAP7 platform of that installation.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing |
| `make bench` | builds the testbench with Verilator and runs every run; `BENCH_CASE=NAME` applies a patch from `tests/cases/top_bench` first, and then some run must fail |
| `make tile-bench` | the tile alone at its ports; `TILE_CASE=NAME` applies a patch from `tests/cases/tile_bench` |
| `make check-xprop` | the four-state reset simulation in Icarus |
| `make rti_tile-place`, `make rti_top-place` | the flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`) |
| `make rti_top-from-cts` | that stage and every later one from the saved databases, for inputs that changed in content only |
| `make rti_tile-eco` | the ECO stage on the routed tile: hold endpoints from sign-off's FF parasitics (`RTI_ECO_SPEF`), delay buffers at them, the scan-enable root net split, every net routed again from its guides in a session of its own, then finish and GDS again |
| `make rti_top-eco` | the ECO stage on the routed top: the west end's clock matched again to the tiles (the delay chain ahead of the west line), late port registers' clock gates and leaves moved up their clock paths, leaf clock nets over the slew limit buffered at their sinks, repair with sign-off's SS and FF parasitics (`RTI_TOP_ECO_SPEF_DIR`), hold mended by delay buffers at the endpoint pins (`RTI_TOP_ECO_HOLD_REPAIR = 1` adds the stock hold repair ahead of them), rail feeds under the SRAM halos where a database lacks them, every signal wire destroyed and the whole design routed globally again, then the detailed route in a session of its own (`rti_top-eco-route`), finish and GDS |
| `make rti_tile-gds`, `make rti_top-gds` | the GDS streamed again from the final DEF (short wire ends fixed; the tile's via cells take its name) |
| `make rti_tile-abstract` | the tile's LEF and one Liberty view for each corner, each from a session of its own |
| `make rti_top-abstract` | the block's hand-off views from its final database after the ECO: `rti_top.lef` and `rti_top_slow.lib`, `rti_top_typical.lib` and `rti_top_fast.lib` in the top's `results/asap7/rti_top/base/views`, each Liberty view from a session of its own. It has not yet run. |
| `make bump-sources` | the top's supply points for the IR check (`signoff/rti_top.power.toml`) |
| `make check-scan-tile`, `check-scan-top` | the scan shift simulation through every chain (`RTI_SCAN_STAGE`, `RTI_SCAN_CASE`) |
| `make check-pin-offset` | every hop, the turn and every bus bit pin to pin, failing on any offset |
| `make check-skew-tile`, `check-skew-top` | insertion delay and skew over every core register, one corner a session |
| `make flat-timing` | the top with its tiles flat in sta, both modes, SS and FF |
| `make signoff` | rebuilds both levels to GDS, takes each level's parasitics from `signoff`, runs that level's ECO and writes its views, then runs `signoff` and the project's own checks on each. Every step runs, and the target fails at the end if any failed. It has not yet run from a clean clone. |

`make ci` runs `signoff run --only lock,design,bench,mutants`, the tile bench, the tile's flow through global
placement with the project's placement and floorplan checks, `signoff run --early` on each level, and the
four-state check. From a fresh clone of commit `dba01ae` it passed in 53 minutes on three cores, with an empty
HOME and a drc run and a detailed route sharing the machine; its mutant check caught 29 of 30 and 20 of 20.
Coverage joins it at RTL freeze, which has not been declared.

`signoff` is a required tool: it is the project's sign-off, and only its SIGNOFF PASS counts. The project's own
checks above cover what it does not judge (scan shift, pin offsets, skew and insertion, flat timing, the
four-state check); each fails when it cannot run and has a bad input under `tests/cases/` on which it fails.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rti_pkg.sv` holds the chain formats |
| `model/` | the reference model and the SRAM's behavioural model |
| `tb/` | the top-level testbench, the tile bench and the four-state check |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations by level and the project's Tcl hooks |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; the limits files are locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, report excerpts and layout pictures |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
