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
