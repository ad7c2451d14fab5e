Top: sign-off of run v2 before its ECO
======================================

``signoff run signoff/rti_top.toml -D tile=FOLDER --only timing,power,ir,grid,macros,antenna,crossings,equiv -j 3``
on the top's first GDS (run ``rti_top_v2``), FOLDER the routed tile v5's views and GDS, folder
``build/signoff/rti_top_v2_timing``. The run was ended by the kernel (out of memory) after 16 minutes, when the
first try of the top's ECO route grew to 40 GB beside it: the figures below are the ones it had printed by then.
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not reported, and no ``report.json`` was written.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 68 s
   FAIL  crossings    6 of 10 items passed, 103 s
   PASS  grid         7 of 7 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 623 s
   FAIL  electrical   1 of 13 items passed, 623 s
   FAIL  slack        26 of 36 items passed, 624 s
   PASS  corners      11 of 11 items passed, 624 s
   PASS  macros       11 of 11 items passed, 626 s
   PASS  power        4 of 4 items passed, 718 s
   FAIL  ir           0 of 2 items passed, 971 s

slack
   setup at SS -131.9 ps (func), ``u_vtx_intake/read_pointer_q`` into ``u_vbank1/u_macro/wd_in[183]``, 1,005 of
   38,634 endpoints; hold -94.2 ps at SS, -73.9 at TT and -74.2 at FF, input ports ``vtx_data[*]`` into
   ``u_vtx_intake/beat_q[0][*]`` (315 endpoints at SS, 332 at FF). In the worst hold path the capture clock
   reaches ``beat_q`` through a gated branch of the vertex intake whose last leaf buffer takes 110 ps at FF, on a
   52 fF net. Shift mode: setup -4.85 ns at SS from ``scan_en`` to ``u_regs/ahb_hrdata[16]/SE``.
electrical
   105 pins over the 320 ps slew limit at SS: 38 scan-enable branch inputs (the worst 1.41 ns at
   ``scan_en_branch_36/A``, on the root net that runs some 1,100 um from the west edge to the east end), enable
   and clock-gate pins in the vertex intake (``u_vtx_intake/_1755_/ENA`` 1.07 ns) and 20 pins in the ray
   intake's conversion; one pin over the capacitance limit (``u_vtx_intake/_1746_/Y``, 55.2 fF against 46.1).
ir
   5.35% (37.5 mV) on VDD and 3.40% (23.8 mV) on VSS, against 2.25%, at the west edge (3.2, 97.5 um). Elsewhere
   the drop stays under about 15 mV. The worst rows run under the lower edge of the SRAM ``u_vbank0`` (x 5.2 to
   38.4 um, from y 99.456 um): pdngen puts no via stack from an M7 strap to an M2 rail inside the SRAM grid's
   2 um halo, so rows 349 to 353 are fed only from x = 40.4 um and beyond. The same holds under each SRAM's
   halo: 84 stacks are missing on each supply net.
crossings
   33 crossings unlisted: the entries named ``u_regs.core_acknowledge`` and ``u_regs.core_read_data``, nets of
   the synthesised netlist, where the flattened final netlist's crossings start at the registers
   ``u_regs.u_core.acknowledge`` and ``u_regs.u_core.read_data``. With the entries naming those registers,
   ``--only crossings`` passes 10 of 10 items on the same GDS (folder ``build/signoff/rti_top_v2_crossings``).
power
   passes. The instance table (``power/instances.tsv``) sums to 65.9 mW for the top's own cells and SRAMs; each of
   the 16 tiles counts with the 25.11 mW of its own run.

The ECO stage of the top (``top_eco.tcl``) answers the slack, electrical and IR findings on the routed database,
with this run's SS and FF parasitics.

The whole run, on the tile after its ECO
----------------------------------------

``signoff run signoff/rti_top.toml --only`` every check but ``drc``, ``-j 4``, on the same top database and GDS
(the GDS merged again with the tile after its ECO), the tile's folder the one of run ``rti_tile_v5_eco``, the
crossing entries naming the final registers; 67 minutes, beside the tile's sign-off and the top's scan shift
simulation (folder ``build/signoff/rti_top_v2_full``):

.. code-block:: text

   SIGNOFF FAIL rti_top (not signed off): 19 passed; failed: rtl, routing, ir, lvs, slack, clocks, electrical,
   levels, record; open: size; not applicable: frozen, antenna, rebuilt, faults; not run: drc

- Pass: lock, design, bench, coverage (100% of 1,044 lines and 399 branches), mutants, gatesim (20 of 20),
  equiv, structure, crossings (10 of 10), placement, macros, grid, parasitics, corners, power (85.9 mW at TT at the
  workload; the tiles and SRAMs count only with what their Liberty states), sdc, constrained, exceptions, goals.
- slack, electrical and ir: as in the first run above (setup -131.9 ps at SS on 1,016 endpoints, -27.0 ns in all;
  setup +62.7 ps at TT; hold -94.2 ps at SS, -73.9 ps at TT, -74.2 ps at FF; 105 slew pins; 5.35% and 3.40%).
- clocks: 21 of 1,176 port registers lie up to 97.2 ps from the mean arrival at SS (87.8 at TT, 81.5 at FF)
  against 44.4 ps; the worst is ``u_vtx_intake/beat_q[0][0]``, on the same gated branch as the hold misses.
- routing: the router's 39 violations, nothing more (0 of 138,629 signal nets open).
- rtl: 506 of 12,892 registers. 379 registers of the RTL have no register of their name in the final netlist
  (99 in the ray intake's conversion, 94 in the result stage, 84 in its output queue, 56 in the slot table, 24 in
  the launcher's loader), 669 registers of the netlist have no name in the RTL, 127 registers of the slot table
  have a different next state downstream of them, and 35 stayed undecided. Synthesis renames and merges equal
  registers; that this accounts for all 506 is not proven.
- lvs: ``rti_tile is not drawn as in its library``, so the connections were not traced. The top's GDS merge reads
  the tile's GDS into a layout where the top's own via cell ``VIA_VIA45_1_2_58_58`` is already drawn, with a
  120 x 96 nm M4 landing, and KLayout adds the tile's cell of the same name (104 x 24 nm) to it: each tile in the
  top's GDS carried 9,980 M4 landings more than the tile's own GDS (compared cell by cell in KLayout). The tile's
  via cells now take its name (``gds_own_vias.py``, 10 cells), and the top's GDS was merged again
  (``make rti_top-gds``).
- levels: ``no run of its own has judged this GDS`` for ``rti_tile``. The check looks for the tile's whole run
  under ``build/signoff`` or at the macro's ``report``, and the tile's runs of this session wrote to folders of
  their own. The tile's ``[[macro]]`` now names that report (``tile_report``, by default the folder that
  ``signoff run signoff/rti_tile.toml`` writes). With it, ``--only levels,power`` (folder
  ``build/signoff/rti_top_v2_levels``) reads levels OPEN (``build/signoff/rti_tile_v5_eco_final/report.json says
  OPEN``), and power 487.6 mW at TT at the workload, each tile counted with its own run's 25.1 mW.
- record: ``runs/signoff.csv`` has no row for the top yet; the next whole run of the top takes ``--record``.

drc and lvs again
-----------------

``--only drc,lvs`` on the top's GDS merged again with the tile's renamed via cells (folder
``build/signoff/rti_top_v2_drc``) was ended by the kernel (out of memory, its sign-off process at 10 GB with
``oom_score_adj`` 1000) beside the flat timing run, with no result.

``--only lvs`` alone then ran (``-j 1``, 9 minutes, folder ``build/signoff/rti_top_v2_lvs``) on the same GDS:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 548 s
           fail shorts: 2 shorts: VSS to net12480, tile_trail_in[2795] to tile_trail_in[2825]

The tile cell is now drawn as in the tile's GDS, the connections were traced, and the only shorts are the
router's two. ``drc`` has not run on the top.
