# thrapston-rti

thrapston-rti is the displaced micro-mesh triangle intersector of one streaming multiprocessor's RT core. Every
core cycle it tests one ray against a whole level-2 subtriangle of 16 micro-triangles and returns the closest hit,
as a 128-bit record, in ray arrival order. It is built in ASAP7 at 1.125 GHz as a hierarchical block: 16 copies of
one hardened tile (`rti_tile`, one micro-triangle each, chained) and a top level (`rti_top`) with four
`fakeram7_64x256` SRAMs, the ray and vertex intakes, the launcher, the result stage and a 32-bit AHB-Lite register
slave. The load-store unit's 512-bit return bus passes through the tiles from the north edge to the south edge.

![placed top](runs/rti_top_placed.png)

The placed top: the west end with its two SRAM columns, two rows of eight tiles and the turn region at the east
end (run `rti_top_placed`). The routed tile is in `runs/rti_tile_routed.png`.

**Status: not signed off.** This is the first full pass. Both levels are synthesized at full size. The tile is
routed to GDS, and a whole `signoff run` on it reads FAIL with 23 checks passed and slack, clocks and electrical
open (run `rti_tile_v3_signoff`). The top is placed and has its clock tree; its routing on the tile's views was not
finished for this landing. The misses stand in `signoff/pending` and in the table below.

## Targets and results

Figures name the run record in `runs/` that made them; `runs/index.rst` lists every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 888.9 ps, WNS within 45 ps at placement | tile placed -2.3 ps; top placed -3.7 ps (TNS -8.8 ps); tile routed -10.3 ps at sign-off | `rti_tile_slvt_and_placed_repair`, `rti_top_placed`, `rti_tile_v3_signoff` |
| hold at FF | 0 | tile routed -23.2 ps on 166 input port flops at sign-off; top after its tree -113 ps at the ray inputs | `rti_tile_v3_signoff`, `rti_top_clock_tree` |
| ray-triangle tests per tile-cycle | 100% | 100% with the decoder ahead; 57% without (open) | bench `workload` |
| ray entry to hit record | at most 110 cycles | 105 | bench `workload` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff `--only mutants` |
| coverage | 90% of lines and branches | 100% and 100% | signoff `--only coverage` |
| tile cells | estimate 24,000, limit 48,000 | 50,819 synthesized; 61,249 placed after the tree and repair in the first routed run; signoff `size` passes | `rti_tile_first_routed`, `rti_tile_v3_signoff` |
| top cells of its own | estimate 16,000, limit 32,000 | 106,839 synthesized, macros and tile instances included | first top synthesis |
| clock insertion delay | at most 595 ps | about 1,100 ps at SS from the port to the tiles' registers (top clock-tree database) | `rti_top_clock_tree`, `rti_own_checks_first` |
| clock skew | at most 100 ps | top 158 ps at SS, 170 ps at FF (clock-tree database); tile 121 ps at SS | `rti_own_checks_first` |
| port flop offset in the tile | inputs 30 ps before outputs at FF | 31.1 ps between the group means; every hop holds with at least 56 ps at FF in flat timing; port registers 81.5 ps from the mean at SS against sign-off's 44.4 ps | `rti_tile_port_offset`, `rti_own_checks_first`, `rti_tile_v3_signoff` |
| SLVT share | at most 28% | tile 2.6% at placement | `rti_tile_slvt_and_placed_repair` |
| utilization | tile 58%, top 52% | tile 53% routed; top 41.9% of the west end placed | `rti_tile_v3_signoff`, `rti_top_placed` |
| power at the workload | | tile 24.9 mW at TT | `rti_tile_v3_signoff` |
| IR drop | tile 0.75%, top 2.25% | tile within its share (signoff `ir` passes); top not run, bumps at 38.4 um | `rti_tile_v3_signoff` |
| pin offsets | 0 | 0.000 um over 11,346 connections (placed and clock-tree top) | `rti_own_checks_first` |
| flat timing, hops | met | setup at least 299 ps at SS, hold at least 56 ps at FF (clock-tree top, routed tile) | `rti_own_checks_first` |

Both cell counts are far above the estimates. The tile's count is dominated by its eleven Booth multipliers and
their buffering, and the top's by the conversion and result dividers. They are reported as they are; nothing was
added or removed to move them. The sizing rule (the allowed `TILES` whose total comes nearest 400,000) would give 12
with these counts. We keep `TILES = 16`, because the requirements also fix the return bus at 64 bits through each of
eight tile columns, which two rows of six or seven tiles cannot carry. That conflict is open and listed in
`signoff/pending`.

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
| `make rti_tile-abstract` | the tile's LEF and one Liberty view for each corner, each from a session of its own |
| `make bump-sources` | the top's supply points for the IR check (`signoff/rti_top.power.toml`) |
| `make check-scan-tile`, `check-scan-top` | the scan shift simulation through every chain (`RTI_SCAN_STAGE`, `RTI_SCAN_CASE`) |
| `make check-pin-offset` | every hop, the turn and every bus bit pin to pin, failing on any offset |
| `make check-skew-tile`, `check-skew-top` | insertion delay and skew over every core register, one corner a session |
| `make flat-timing` | the top with its tiles flat in sta, both modes, SS and FF |
| `make signoff` | rebuilds both levels to GDS and runs `signoff` on each, then the project's own checks |

`make ci` runs `signoff run --only lock,design,bench,mutants`, the tile bench, the tile's flow through global
placement with the project's placement and floorplan checks, `signoff run --early` on each level, and the
four-state check. From a fresh clone it passed in 53 minutes on three cores, with other runs sharing the machine.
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
