# thrapston-rti

thrapston-rti is the displaced micro-mesh triangle intersector of one streaming multiprocessor's RT core. Every
core cycle it tests one ray against a whole level-2 subtriangle of 16 micro-triangles and returns the closest hit,
as a 128-bit record, in ray arrival order. It is built in ASAP7 at 1.125 GHz as a hierarchical block: 16 copies of
one hardened tile (`rti_tile`, one micro-triangle each, chained) and a top level (`rti_top`) with four
`fakeram7_64x256` SRAMs, the ray and vertex intakes, the launcher, the result stage and a 32-bit AHB-Lite register
slave. The load-store unit's 512-bit return bus passes through the tiles from the north edge to the south edge.

![placed tile](runs/rti_tile_placed.png)

The placed tile at SS (run `rti_tile_slvt_and_placed_repair`). The placed top is not shown yet.

**Status: not signed off.** This is the trial netlist stage. Both levels are synthesized at full size, the tile is
placed, and no level has been routed or run through a whole `signoff run`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | tile placed at SS: WNS -2.3 ps, TNS -15.2 ps | `runs/rti_tile_slvt_and_placed_repair.rst`, see `runs/index.rst` |
| ray-triangle tests per tile-cycle | 100% | 100% | bench `workload`, signoff `--only bench` |
| ray entry to hit record | at most 110 cycles | 105 | bench `workload`, signoff `--only bench` |
| tile cells | estimate 24,000, limit 48,000 | 50,698 synthesized, 52,473 placed | `runs/rti_tile_slvt_and_placed_repair.rst` |
| top cells of its own | estimate 16,000, limit 32,000 | 106,839 synthesized, macros and tile instances included | first top synthesis |
| whole block | about 400,000 | about 918,000 (16 x 50,698 + top) | estimate from the two counts |
| SLVT share | at most 28% | tile 2.6% | `runs/rti_tile_slvt_and_placed_repair.rst` |
| tile utilization | 58% | 48.7% placed, outline not frozen | as above |
| top placed timing | within 45 ps of the period | WNS -2,558 ps, TNS -156,284 ps at the first top placement | flow log `3_5_place_dp` |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 95% (19 of 20) | signoff `--only mutants` |
| skew, insertion delay, IR drop, pin offsets, flat timing, coverage | see the specification | not measured yet | |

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
| `make bench` | builds the testbench with Verilator and runs every run |
| `make check-xprop` | the four-state reset simulation in Icarus |
| `make rti_tile-place`, `make rti_top-place` | the flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`) |
| `make signoff` | rebuilds both levels to GDS and runs `signoff` on each, then the project's own checks |

`make ci` runs `signoff run --only lock,design,bench,mutants`, the tile's flow through global placement with the project's
placement and floorplan checks, `signoff run --early` on each level, and the four-state check. From a fresh clone it
took 26 minutes on four cores without the mutants, which add about 17 minutes on three.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rti_pkg.sv` holds the chain formats |
| `model/` | the reference model and the SRAM's behavioural model |
| `tb/` | the top-level testbench, the tile port check and the four-state check |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations by level and the project's Tcl hooks |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; the limits files are locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, report excerpts and layout pictures |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
