Tile clock trial v7: a shallower tree below the clock gates
============================================================

With the top's trunk of trial ``rti_top_clock_v7c`` the tiles' clock pins sit 441.3 to 447.2 ps after the
``core_clk`` port at SS, so the tile's own tree may take about 148 ps to its latest register for the 595 ps
insertion target. Routed v6 took 238.5 to 320.0 ps (``check_skew`` on ``6_final``).

The v6 tree had eight cells from the pin to a leaf: two buffers to the five clock gates, the gate, and five
LVT buffer levels below the gate that clocks 2,971 of the 3,955 registers. Each level cost 30 to 40 ps at SS, and
wire only 1 to 7 ps. The builder limits a leaf cluster to its sink buffer's maximum capacitance times a derate,
0.01 by default, which for BUFx8 is 3.7 fF, about 8 flops. That made 351 leaves and a five-level H-tree above
them. The output port flops then took four BUFx2 delay stages (72 ps at SS) for the 30 ps offset at FF.

.. code-block:: text

   v6, latest register, late arrivals at SS, derates removed, placement estimate
   BUFx8_ASAP7_75t_L   clkbuf_0_core_clk           in    0.8 out   24.9
   ICGx2_ASAP7_75t_L   _10775_                     in   60.1 out   79.4
   BUFx8_ASAP7_75t_L   clkbuf_leaf_271__05305_     in  232.1 out  263.3
   BUFx2_ASAP7_75t_SL  port_clock_delay_536        in  309.5 out  335.2

Trials
------

Each trial ran ORFS ``do-cts`` on v6's placed database with four threads, up to the end of ``tile_cts.tcl``. The
flow's repair after the tree was left out. Figures are ``check-skew-tile`` on the trial's ``4_cts`` (placement
estimates, derates removed), next to the same check on v6's own ``4_cts``. The window is ``tile_cts.tcl``'s own
figure at SS against the mean of all registers, with derates.

- t1: SLVT BUFx12f and BUFx16f, BUFx16f root, BUFx12f leaves, clusters of up to 30 flops within 50 um, sink
  capacitance derate 0.05. The tree below the main gate has three levels and 100 leaves. A delay stage on a
  whole leaf group of up to 25 flops took 48 ps at SS, and the window missed.
- t2: t1, the delay stages in runs of at most 8 flops, and every input port flop group behind a BUFx12f of its
  own on the net above its leaf's driver, to skip a level. The 53 buffers loaded those nets so much that the
  input port flops came later, not earlier (mean 132.1 to 165.4 ps at FF), and the output port flops needed
  eight rounds of stages. Stopped after the window step.
- t3: t1, the delay stages in runs of at most 8 flops, and the five clock gates swapped to ICGx2 SLVT.

.. code-block:: text

   [INFO FLW-0991] tile: 53 input port flop groups a level early, input port flops' mean 165.4 ps at FF
   [INFO FLW-0990] tile: 19 steps, 380 internal leaf groups delayed a stage; port registers from -86.3 to 86.4 ps of the mean at SS
   [INFO FLW-0982] tile: 647 output port flops and 644 input port flops, 365 delay stages, offset 31.0 ps at FF
   [INFO FLW-0990] tile: 30 steps, 600 internal leaf groups delayed a stage; port registers from -40.6 to 41.3 ps of the mean at SS

The first two lines are t2 and the last two t3.

.. list-table::
   :header-rows: 1

   * -
     - v6 ``4_cts``
     - t1
     - t3
   * - insertion at SS, min / max / mean
     - 254.0 / 328.8 / 290.8
     - 172.9 / 255.1 / 214.6
     - 169.2 / 244.8 / 206.6
   * - skew at SS
     - 74.7
     - 82.3
     - 75.6
   * - insertion at FF, min / max / mean
     - 150.2 / 197.6 / 171.5
     - 117.4 / 168.0 / 142.8
     - 116.2 / 163.5 / 139.4
   * - skew at FF
     - 47.5
     - 50.6
     - 47.3
   * - port window at SS
     - -39.9 / +40.7
     - -46.5 / +42.9
     - -40.6 / +41.3
   * - port registers at FF, around their mean
     - -20.6 / +24.7
     - -23.3 / +23.6
     - -22.2 / +21.5
   * - offset at FF
     - 31.0
     - 31.8
     - 31.0
   * - clock-tree buffers and delay stages
     - 948 and 1,047
     - 256 and 286
     - 256 and 965
   * - SLVT share after the stage
     - 10.6% (after repair)
     - 3.7%
     - 4.9%

In t3 the latest register's late arrival is 252.3 ps at SS (``check-skew-tile`` takes the mean of early and late,
244.8 ps): 43.0 ps to the gate through two BUFx16f, 18.2 ps in the gate (22.5 with the LVT gate in t1), 118 ps
through the gate's root, two H-tree levels and the leaf, and 73 ps in four delay stages. The placed tile has 2.9% SLVT, so the tree adds about two points, and the tile stays far below 28%.

The settings of t3 went into the flow. With the pins of trial v7c, the latest tile register comes to about 692 ps
(447.2 plus 244.8) against 595 ps, 97 ps over. v6's tree gave about 776 ps.

What remains. Even the earliest leaf is 174 ps after the pin, and the offset puts its 73 ps on top at the output
port flops. Reaching about 148 ps needs changes of structure that were not tried: one buffer to the gates
instead of two, the gates cloned down to the H-tree's lower levels so that the gate's own root goes, and the
input port flops on a branch of their own from the gate's root net rather than behind buffers on the H-tree's
nets (t2).

Not run: the flow's repair after the tree (``worst slack`` before repair in t3 reads -59.2 ps setup and -48.4
ps hold, estimate), a route, sign-off's extraction, the window at TT, new tile views, and the top with them.
