# thrapston-rti

thrapston-rti is the displaced micro-mesh triangle intersector of one streaming multiprocessor's RT core. Every
core cycle it tests one ray against a whole level-2 subtriangle of 16 micro-triangles and returns the closest hit,
as a 128-bit record, in ray arrival order. It is built in ASAP7 at 1.125 GHz as a hierarchical block: 16 copies of
one hardened tile (`rti_tile`, one micro-triangle each, chained) and a top level (`rti_top`) with four
`fakeram7_64x256` SRAMs, the ray and vertex intakes, the launcher, the result stage and a 32-bit AHB-Lite register
slave. The load-store unit's 512-bit return bus passes through the tiles from the north edge to the south edge.

![the routed top](runs/rti_top_routed.png)

The routed top of run `rti_top_v7` (after its ECO), on RTL older than the present: the west end with its two SRAM
columns, two rows of eight tiles with the row channel between them, and the turn region at the east end; the M7 to
M9 supply straps cover the picture. The routed tile of run `rti_tile_v8_eco2`, after its ECO, is in
`runs/rti_tile_routed.png`, the top of the present RTL after its clock tree (run `rti_top_v8`) in
`runs/rti_top_v8_clock_tree.png`, and its detailed route before the ECO (run `rti_top_v10`) in
`runs/rti_top_v10_routed.png`.

**Status: not signed off.** The tile of the present RTL reads SIGNOFF PASS (run `rti_tile_v8_eco2`); the top of
the present RTL stands at its ECO, after detailed route (run `rti_top_v10`), so the block is not signed off.

- Tile: run `rti_tile_v8` built the tile of commit `66935a6` with `make signoff-tile` from a fresh clone: 63,296
  cells synthesized, outline 122.424 x 152.448 um, routed with 0 violations. Run `rti_tile_v8_eco2` took that
  route through the ECO of commit `2b2c61b`, whose clock edits are chosen on sign-off's own parasitics and change
  no pin of a clock net that stays routed: 4 early leaves take a slower threshold-voltage flavour, 15 delay-chain
  links above late output port registers are taken out, one clock driver goes a size up, and 8 endpoints get hold
  buffers; 0 detailed-route violations. `signoff run` (folder `build/signoff/rti_tile`) then passed every timing
  item: setup +13.0 ps at SS, hold +1.8 ps at FF, +7.2 ps at TT and +11.7 ps at SS, port registers within 41.0 ps
  of the mean at SS (limit 44.4 ps), clock-pin slew 51.4 ps at TT (limit 60 ps). That run read SIGNOFF FAIL only
  on the pending rows of run `rti_tile_v8`, which then had nothing to hold and are removed, and on `record`.
  A second run with `--record` (folder `build/signoff/rti_tile_record`, with those rows gone) read **SIGNOFF PASS
  rti_tile**, 26 checks passing, and wrote `runs/signoff.csv`. `drc`, `lvs`, `ir` (0.63%), `power` (25.56 mW at TT), `coverage` (100% and 100%) and
  `mutants` (100% and 100%) pass. Of the project's own checks, the skew check reads 77.7 ps at SS and 54.3 ps at
  FF (limit 100 ps), and the scan shift simulation passes through all four chains. Built again from the committed
  files on a new machine (run `rti_tile_v8_rebuild`), the tile repeats every one of these figures and reads
  SIGNOFF PASS, with `record` passing against `runs/signoff.csv`.
- Top: the top of the present RTL (88,065 cells synthesized; outline 1,215.168 x 324.864 um, 3.74:1, with a 60 um
  turn region under a soft blockage) stands at its ECO, after detailed route. Run `rti_top_v10` is the current
  build, placed on the tile's final views as `make signoff` does: after its clock tree the tiles' registers come at
  743.4 ps at SS by estimate (508.7 ps at their pins) against 595 ps; its global route reads 0 overflow on every
  layer, and its detailed route left 45 violations, all M3 between a supply and a signal at rail via stacks.
  Sign-off of that database before its ECO reads setup -250.3 ps at SS (383 endpoints), hold -300.8 ps at SS and
  -276.4 ps at FF (1,916 endpoints), 144 pins over the slew limit, clock-pin slew 201.15 ps at TT and port
  registers up to 60.7 ps from the mean. The worst hold misses are behind a branch net of the ray intake's gated
  clock tree that crosses the SRAM columns, which the ECO's delay stages do not mend. The ECO's repair added
  10,015 delay buffers and left 84 endpoints under the hold margin (worst -98.9 ps by its own estimate). Its global
  route reads 0 overflow (1,111,965 um); its detailed route was running at this landing, and the finish stage and
  the sign-off after it had not run. Runs
  `rti_top_v8` and `rti_top_v9` of the same RTL were lost with their machines before their ECOs finished. No
  routed database free of violations, netlist, GDS, SPEF, LVS, equivalence, netlist simulation, sign-off or views
  of the present top exist.
- The last finished top, run `rti_top_v7`, is of commit `4a920c6` (its RTL, testbench and sign-off), the RTL before the vertex-entry beat, the residency at the beat
  handshake and the SRT dividers, on tile v6. Sign-off of it after its ECO, without `drc`, read SIGNOFF FAIL with
  21 checks passing: setup -396.5 ps and hold -84.0 ps at SS, one short in `lvs`, IR 2.270% against 2.25%, port
  registers up to 58.5 ps from the mean against 44.4 ps. Its figures below are marked "v7, older RTL".
- `make signoff`: its tile half ran in run `rti_tile_v8`, every step in turn; the ECO that now stands in it ran on
  that route as the same steps called one by one (run `rti_tile_v8_eco2`), not as a whole `make signoff-tile`. Its top half ran step by step in run `rti_top_v10` as far as the ECO's detailed
  route, which had not ended at this landing. So the
  block's hand-off LEF and Liberty views (`make rti_top-abstract`) are not built, and neither are its GDS, netlist
  and SPEF of the present RTL. This is a miss, listed in `signoff/pending`.
- The SRAM (`fakeram7_64x256`) has a typical Liberty view only. Its SS and FF arcs are that view with the cell
  delays derated by 10% either way, and the four SRAMs are empty cells in the merged GDS, because the platform has no
  layout for them. The top's setup, hold, clock insertion and skew, power, `drc` and `lvs` figures rest on that model
  and are estimates.
- Insertion above 595 ps is the root of the skew and input-path budgets: the input paths lose some 93 ps of their
  budget to the 5% derates on a 940 ps clock latency (run `rti_top_v7`), which they do not share with a launching
  register.
- The vertex slots alternate between the two banks (run `rti_top_slot_order`): without a head start for the
  decoder the rate is 97.0%, from 57%.
- Every miss stands in `signoff/pending` and in the table below. RTL freeze is not declared.

## Targets and results

Figures name the run record in `runs/` that made them; `runs/index.rst` lists every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 888.9 ps, WNS within 45 ps at placement | tile +13.0 ps at sign-off (routed v8 after its second ECO); top of the present RTL -250.3 ps at sign-off before its ECO (routed v10 with 45 router violations); top (v7, older RTL; estimate: SRAM typical view) -396.5 ps at sign-off, 341 endpoints | `rti_tile_v8_eco2`, `rti_top_v10`, `rti_top_v7` |
| hold | 0 at every corner | tile +1.8 ps at FF, +7.2 ps at TT, +11.7 ps at SS at sign-off (routed v8 after its second ECO); top of the present RTL -300.8 ps at SS and -276.4 ps at FF (1,916 endpoints) at sign-off before its ECO (routed v10 with 45 router violations); top (v7, older RTL; estimate: SRAM typical view) -84.0 ps at SS and -64.1 ps at FF | `rti_tile_v8_eco2`, `rti_top_v10`, `rti_top_v7` |
| ray-triangle tests per tile-cycle | 100% | 100% with the decoder ahead; 97.0% without (open) | bench `workload`, `rti_top_slot_order` |
| ray entry to hit record | at most 110 cycles | 106 | bench `workload` |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20 (the survivor is the design itself: a flag that padding holds at 0); tile 30 of 30 and 20 of 20, 1 more proved equivalent | CI rehearsal on `66935a6`, `rti_top_mutants_below_match`, `rti_tile_v8`, `rti_tile_v8_eco2` |
| coverage | 90% of lines and branches | tile 100% of 198 lines and 94 branches; top 100% and 100% (1,063 lines and 405 branches, on RTL before the vertex-entry beat) | `rti_tile_v8`, `rti_top_intake_stage` |
| tile cells | estimate 24,000, limit 48,000 | 63,296 synthesized; 53,770 in the routed tile after its second ECO, buffers and ties aside (71,491 placed); signoff `size` passes (at most 72,000) | `rti_tile_v8`, `rti_tile_v8_eco2` |
| top cells of its own | estimate 16,000, limit 32,000 | 88,065 synthesized from the present RTL (routed v10 has no finished ECO, so no sign-off `size` figure); 97,129 in the routed top, buffers and ties aside (v7, older RTL; signoff `size`, open) | `rti_top_v10`, `rti_top_v7` |
| clock insertion delay | at most 595 ps | tile mean 258.1 ps at SS and 166.8 ps at FF (sign-off, routed v8 after its second ECO); top of the present RTL 743.4 ps at SS to the tiles' registers after its clock tree (508.7 ps at the tiles' pins), by estimate; top (v7, older RTL; estimate: SRAM typical view) 955.3 ps at SS to the last register | `rti_tile_v8_eco2`, `rti_top_v10`, `rti_top_v7` |
| clock skew | at most 100 ps | tile 77.7 ps at SS and 54.3 ps at FF over its 4,637 registers (`make check-skew-tile`, routed v8 after its second ECO); top (v7, older RTL; estimate: SRAM typical view) 135.0 ps at SS and 99.6 ps at FF over 76,756 registers | `rti_tile_v8_eco2`, `rti_top_v7` |
| port flop offset in the tile | inputs 30 ps before outputs at FF | 31.7 ps at FF after the clock tree (estimate); port registers within 41.0 ps of the mean at SS, 32.2 ps at TT and 27.4 ps at FF, against sign-off's 44.44 ps (routed v8 after its second ECO) | `rti_tile_v8`, `rti_tile_v8_eco2` |
| SLVT share | at most 28% | not read for tile v8; tile 12.1% and top 0.4% on earlier layouts | `rti_tile_v6`, `rti_top_v7` |
| utilization | tile 58%, top 52% | tile 51.3% (routed v8 after its second ECO); top 44.8% of the west end, turn and strips (v7, older RTL) | `rti_tile_v8_eco2`, `rti_top_v7` |
| power at the workload | | tile 25.56 mW at TT (16.1 internal, 9.3 switching, 0.16 leakage; 6.68 in the clock network; routed v8 after its second ECO); top (v7, older RTL; estimate: SRAM typical view) 500.2 mW at TT | `rti_tile_v8_eco2`, `rti_top_v7` |
| IR drop | tile 0.75%, top 2.25% | tile 0.63% (4.39 mV; routed v8 after its second ECO); top 2.270% on VDD (v7, older RTL) | `rti_tile_v8_eco2`, `rti_top_v7` |
| pin offsets | 0 | 0.000 um over 11,346 connections (v7, older RTL) | `rti_top_v7` |
| flat timing, hops | met | routed v7 after its ECO (older RTL, tile v6): every hop and the turn meet setup (at least 221.9 ps at SS, the turn) and hold (at least 1.5 ps at FF, hop 11 to 12) in func mode; the entry into tile 0 misses hold by 1.5 ps at SS and 20.8 ps at FF; lsu_in hold at least -0.9 ps at FF; the design (estimate: SRAM typical view): setup -428.4 ps at SS and -17.1 ps at FF, hold -56.1 ps at SS and -42.7 ps at FF (vtx_data into the beat registers) | `rti_top_v7` |

Both cell counts are far above the estimates. The tile's count is dominated by its fifteen Booth multipliers and
their buffering, and the top's by the conversion and result dividers. They are reported as they are; nothing was
added or removed to move them. The sizing rule (the allowed `TILES` whose total comes nearest 400,000) would give 12
with these counts (63,296 synthesized and 53,770 routed tile cells, run `rti_tile_v8`, and 88,065 synthesized top cells). `TILES` stays 16, because the requirements also fix the return bus at 64 bits through each of
eight tile columns, which two rows of six or seven tiles cannot carry. That conflict is open and listed in
`signoff/pending`.

### RTL freeze and proposed outlines

RTL freeze is not declared. The top's `rtl`, `equiv`, `bench`, `coverage` and `mutants` checks passed on the routed
netlist of run `rti_top_v7`, whose RTL is older than the present: since then the vertex beat carries entries at a
vertex, received and resident act from the beat handshakes, and the three dividers are SRT dividers. The present
RTL passes `bench` and `mutants` at the top (CI rehearsal on `66935a6`) and the whole tile-level sign-off (SIGNOFF
PASS, run `rti_tile_v8_eco2`); the top of it has been taken to detailed route, with 45 violations left for its ECO
(run `rti_top_v10`). The runs still call for RTL change: the top's own cells stay far above the `size` limit
(88,065 synthesized, against 48,000 after routing), and the rate without head start is 97.0%. Coverage stays out
of CI until freeze.

The outlines that the routed areas give, by the plan's rules (arithmetic not scripted, from the figures of the runs
named):

- Tile: the routed tile's cells and taps take 7,618 um2 (52.7% of a 107.514 x 134.460 um core, run
  `rti_tile_v4_signoff`). At 58% the core is 13,134 um2; with the height 1.25 times the width the core width is
  102.50 um; adding the 1.08 um edge margins and rounding the width to 0.048 n + 0.024 um (n = 2,180) and the
  height to the 0.192 um grid gives **104.664 x 130.368 um, 13,645 um2**. The outline is now set by `tile_outline.tcl` from the synthesized
  area: 122.424 x 152.448 um, 18,663 um2 for the present RTL (run `rti_tile_v8`).
- Top: with that tile and 9.912 um and 9.984 um channels, the pitch is 114.576 x 140.352 um and the array
  906.696 x 270.720 um. The outline's height is two pitches and 0.192 um, 280.896 um. The top's cells and SRAMs
  after its clock tree take 22,727 um2 (45.7% of 49,731 um2, run `rti_first_full_pass`); at 52% they need
  43,706 um2 outside the array. The turn region (30.234 um wide) and the strips above and below the array keep
  their widths and take 11,574 um2, which leaves the west end 117.28 um wide (the SRAM columns need 100.72 um), so
  the array starts at x = 120.192 um. This gives **1,060.032 x 280.896 um, 297,759 um2, 3.77:1** (the
  present RTL with a 60 um turn region: 1,215.168 x 324.864 um, 3.74:1, run `rti_top_v8`). The top's area will grow by its repair after routing, which has not run.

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
| `make rti_tile-eco` | the ECO stage on the routed tile, reading sign-off's SS and FF parasitics of it (`RTI_ECO_SPEF_DIR`): clock edits chosen at SS (an early port-register leaf slowed by threshold-voltage flavour, a late output port register taken earlier by one link of its delay chain, a clock driver over 75 ps of slew at SS one size up), the hold endpoints read at FF with those edits in place and given delay buffers, the scan-enable root net split, every signal net routed again from its guides in a session of its own, then finish and GDS again |
| `make rti_top-eco` | the ECO stage on the routed top: the west end's clock matched again to the tiles (the delay chain ahead of the west line), late port registers' clock gates and leaves moved up their clock paths, leaf clock nets over the slew limit buffered at their sinks, repair with sign-off's SS and FF parasitics (`RTI_TOP_ECO_SPEF_DIR`), hold mended by delay buffers at the endpoint pins (`RTI_TOP_ECO_HOLD_REPAIR = 1` adds the stock hold repair ahead of them), rail feeds under the SRAM halos where a database lacks them, every signal wire destroyed and the whole design routed globally again, then the detailed route in a session of its own (`rti_top-eco-route`), finish and GDS |
| `make rti_tile-gds`, `make rti_top-gds` | the GDS streamed again from the final DEF (short wire ends fixed; the tile's via cells take its name) |
| `make rti_tile-abstract` | the tile's LEF and one Liberty view for each corner, each from a session of its own |
| `make rti_top-abstract` | the block's hand-off views from its final database after the ECO: `rti_top.lef` and `rti_top_slow.lib`, `rti_top_typical.lib` and `rti_top_fast.lib` in the top's `results/asap7/rti_top/base/views`, each Liberty view from a session of its own. It has not yet run. |
| `make rti_top-grid-vias` | the grid's V6 cut spacing given in place to a saved top database (`RTI_GRID_VIA_STAGE`, `grid_via_stage.tcl`). It serves databases built before commit `9791cf3`, whose post-PDN hook gives the spacing in the flow, such as those of run `rti_top_v5` (built with commit `1e3e60b`). No later build needs it, and neither `make signoff` nor CI calls it |
| `make bump-sources` | the top's supply points for the IR check (`signoff/rti_top.power.toml`) |
| `make check-scan-tile`, `check-scan-top` | the scan shift simulation through every chain (`RTI_SCAN_STAGE`, `RTI_SCAN_CASE`) |
| `make check-scan-inputs` | every scan input port of each level followed to its endpoints, failing on any but a scan flop's SI pin or a tile's scan_in pin: the proof behind the functional mode's setup exception on the scan inputs |
| `make check-pin-offset` | every hop, the turn and every bus bit pin to pin, failing on any offset |
| `make check-skew-tile`, `check-skew-top` | insertion delay and skew over every core register, one corner a session |
| `make flat-timing` | the top with its tiles flat in sta, both modes, SS and FF |
| `make signoff` | rebuilds both levels to GDS, takes each level's parasitics from `signoff`, runs that level's ECO and writes its views, then runs `signoff` and the project's own checks on each. Every step runs, and the target fails at the end if any failed. Its tile half, `make signoff-tile`, ran from a fresh clone in run `rti_tile_v8`; the whole has not run. |

`make ci` runs `signoff run --only lock,design,bench,mutants`, the tile bench, the tile's flow through global
placement with the project's placement and floorplan checks, `signoff run --early` on each level, and the
four-state check. From a fresh clone of commit `66935a6` it passed in 86 minutes on three cores (`SIGNOFF_CORES=3
RTI_CORES=3`), with an empty HOME and the tile's flow on eight threads sharing the machine; its mutant check caught 29
of 30 and 20 of 20 in control (1,786 s); the survivor, the leading-zero count's all-zero flag stuck
at 0 in tile 10's scale, is the design itself, since padding holds that flag at 0 at 46 bits (record `rti_top_mutants_below_match`). Coverage joins it at
RTL freeze, which has not been declared.

`signoff` is a required tool: it is the project's sign-off, and only its SIGNOFF PASS counts. The project's own
checks above cover what it does not judge (scan shift, the scan inputs' endpoints, pin offsets, skew and insertion, flat timing, the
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
