Tile v8: the tile of whole level-2 subtriangles, from synthesis to sign-off
===========================================================================

Run ``rti_tile_v8`` builds the tile of commit ``66935a6`` from its RTL: the vertex beat with entries at a vertex,
the second projection and the third edge function that load only for a triangle entered at a vertex, and the
ECO's port window. It ran as ``make signoff-tile SIGNOFF_CORES=4 RTI_CORES=8`` in a fresh clone, with the flow on
eight threads, beside a CI rehearsal on three cores and the top's trial of record ``rti_top_v8_trials``.

Flow
----

.. code-block:: text

   synthesis      63,296 cells, 8,161.1 um2 (sequential 16.57%)
   [INFO FLW-0931] tile: synthesized area 8160.6 um2, core 18065.8 um2, outline 122.424 x 152.448 um
   placement      timing-driven; after legalization wns -1.24 ps, tns -8.75 ps (estimate)
   [INFO FLW-0982] tile: 682 output port flops and 679 input port flops, 432 delay stages, offset 31.7 ps at FF
   [INFO FLW-0989] tile: 1433 of 4637 registers on port paths, from -18.6 to 77.8 ps of the mean at SS; 3204 internal flops in 466 leaf groups
   [INFO FLW-0990] tile: 45 steps, 900 internal leaf groups delayed a stage; port registers from -47.4 to 47.6 ps of the mean at SS
   [INFO FLW-0986] tile: port registers at FF from 26.7 ps before to 21.4 ps after their mean of 160.1 ps
   [INFO FLW-0986] tile: port registers at SS from 47.2 ps before to 47.8 ps after their mean of 292.2 ps
   [INFO RSZ-0032] Inserted 5408 hold buffers.                  clock-tree stage, 70 min
   [INFO GRT-0018] Total wirelength: 473627 um                  global route, 0 overflow
   [INFO RSZ-0032] Inserted 192 hold buffers.
   detailed route 53.5 min on eight threads, peak 21.6 GB: 0 violations

ECO
---

``signoff run --only parasitics`` took sign-off's parasitics of the routed database; the ECO (``make rti_tile-eco``
with ``RTI_ECO_SPEF`` at sign-off's FF parasitics) then read, in ps:

.. code-block:: text

   [INFO FLW-0918] eco: 0 endpoints under 5.0 ps of hold at FF alone, worst 1.9 ps
   [INFO FLW-0964] eco: before repair, worst setup 51.9 ps, worst hold -43.6 ps (extracted)
   [INFO FLW-0962] port window: round 0, 1433 port registers of 4637, from -48.1 to 48.1 ps of the mean 207.4 ps at SS; 251 beyond 41.0 ps
   5 late delay stages hung on a net 15.3 ps earlier; 22 early leaves behind one BUFx2 of 15.0 ps each
   [INFO FLW-0962] port window: round 1, 1433 port registers of 4637, from -46.6 to 44.4 ps of the mean 209.2 ps at SS; 143 beyond 41.0 ps
   [INFO FLW-0931] eco: 5 buffers left idle by the port window taken out
   [INFO FLW-0930] eco: 9 of 18 loads of scan_en_root_net moved behind a buffer at 88.033 81.945 um
   [INFO FLW-0926] eco: 0 hold buffers at 0 endpoints
   [INFO FLW-0965] eco: 535 nets touched by the repair
   [INFO FLW-0967] eco: every signal wire destroyed (71612 nets); the detailed route starts from the guides
   detailed route 50.4 min, passes 0 to 6: 12938, 1540, 916, 19, 1, 1, 0 violations

The hold figure of -43.6 ps is the worst of the session with both corners loaded; at FF alone the hold list found
no endpoint under 5 ps (worst 1.9 ps). Round 1 is the ECO's own reading after the moves, in the same session and
with no new estimate between them; it still has 143 port registers beyond 41 ps. Sign-off's ``clocks`` judges the
window on the extracted final database below.

Sign-off
--------

``signoff run signoff/rti_tile.toml -j 4`` on the final database after the ECO (folder ``build/signoff/rti_tile``,
57 min, beside a second run of it with ``--record``):

.. code-block:: text

   FAIL  slack        24 of 30 items passed
         fail hold/func/SS: -0.001132 ns (at least 0), trail_in[293] to trail_q[293]$_DFFE_PP_/D; 1 of 9277 endpoints miss
         fail hold/func/TT: -0.013805 ns (at least 0), lead_in[354] to lead_q[354]$_DFFE_PP_/D; 45 of 9277 endpoints miss
         fail hold/func/FF: -0.023438 ns (at least 0), lead_in[354] to lead_q[354]$_DFFE_PP_/D; 128 of 9277 endpoints miss, by 1.251 ns in all
         (shift mode the same)
   FAIL  clocks       6 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.058563 ns (at most 0.044445), lead_out[314]$_DFFE_PP_/CLK at 0.3183, mean 0.2598; 20 of 1433 port registers over
         fail slew/func/TT: 65.467 ps (at most 60), at_vertex_2$_DFFE_PP_/CLK; 8 of 4637 pins over
         fail port_skew/func/TT/core_clk: 0.046918 ns (at most 0.044445), lead_out[314]$_DFFE_PP_/CLK at 0.2457, mean 0.1988; 8 of 1433 port registers over
         pass port_skew/func/FF/core_clk 0.040173 ns (at most 0.044445)
   FAIL  record       9 of 16 items passed       (against run rti_tile_v6's figures in runs/signoff.csv)
   PASS  size (53770 cells, at most 72000, buffers and ties aside), placement, design, structure, equiv, grid, lvs,
         rtl, crossings, parasitics, electrical, corners, routing, power (25.54 mW at TT), bench, ir (0.60 % on VDD),
         coverage (100 % of 198 lines and 94 branches), gatesim, exceptions, constrained, sdc,
         mutants (30 of 30, 1 more proved equivalent; control 20 of 20), drc (0 in the judged rules)
   SIGNOFF FAIL rti_tile (not signed off): 24 passed; failed: slack, clocks, record

Setup is +6.2 ps at SS, +92.4 ps at TT and +119.0 ps at FF. Placed cells 71,515, cell area 9,200.1 um2 (51.3%),
wire 371,967 um.

Why hold fails. An OpenROAD session on the final database followed the clock pins of the two worst endpoints back:

.. code-block:: text

   lead_q[354]  <- clkbuf_leaf_33__06432_ (BUFx12f_SL) <- port_window_delay_11 (BUFx2_SL) <- clkbuf_3_5_0__06432_
   trail_q[293] <- clkbuf_leaf_37__06432_ (BUFx12f_SL) <- port_window_delay_19 (BUFx2_SL) <- clkbuf_3_5_0__06432_

Both are input port registers under early leaves that the ECO's port window delayed. The ECO takes its hold list
at FF before the port window moves anything, and nothing checks hold after it, so the later clock at these
registers is not answered by a hold buffer on their input paths. The window itself is not met either: the late
side (``lead_out[314]``, 58.6 ps after the mean at SS) is beyond the ECO's own last reading of 44.4 ps. Both are
open; the next ECO must judge hold and the window after the moves, on parasitics that include the new clock nets.

The project's own checks that ``make signoff-tile`` runs after sign-off:

.. code-block:: text

   check_skew rti_tile 6_final slow: FAIL   4637 registers 175.0 to 277.0 ps, mean 218.5 ps; skew 102.0 ps (limit 100.0)
   check_skew rti_tile 6_final fast: PASS   121.4 to 190.0 ps, mean 149.9 ps; skew 68.6 ps
   check_scan: PASS, rti_tile                4 chains of 1159, 1159, 1159 and 1160 flops, 0 bits wrong

So ``make signoff-tile`` ended with its status 1 after every step had run. The earliest register at both corners
is the input port register ``lead_q[60]`` and the latest the output port register ``lead_out[314]``, which is also
the latest port register in ``clocks``.

``signoff run signoff/rti_tile.toml --record -j 4`` on the same database (folder ``build/signoff/rti_tile_record``)
gave the same verdict, SIGNOFF FAIL with 24 passing and ``slack`` and ``clocks`` failing, and wrote its 14 figures to
``runs/signoff.csv``, which is committed with this record.
