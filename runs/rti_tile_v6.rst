Tile v6: the port registers' window centred on the mean of all registers
========================================================================

Sign-off's ``clocks`` check holds the registers on port paths within 5% of the period (44.4 ps) of the mean clock
arrival of all registers, at every corner. The routed tile of run ``rti_tile_v5_eco`` failed it at SS (61.6 ps) and
TT (47.0 ps). Run ``rti_top_v3``'s sta session found why: at SS the port registers spanned 92.2 ps, centred 20.5 ps
after the mean, because the 2,593 internal registers sat early and the output port flops were clocked 69.8 ps after
the input port flops (by group means; 40.9 ps at FF, where 30 are asked).

Clock-tree experiments
----------------------

Each experiment is the tile's clock-tree stage (``do-cts``) on run v5's placed database, in a separate work folder
with a changed ``tile_cts.tcl``, four or six threads, beside the top's route. The window is judged with placement
estimates by an sta session on the result (``find_timing_paths`` from the inputs and to the outputs, as sign-off
counts port registers: 1,362 of 3,955), in ps from the mean of all registers at SS:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - port registers at SS
     - skew SS / FF
     - offset at FF
     - slack after the stage (setup / hold, estimate)
   * - v5 (as built)
     - output groups each at least 31 ps after the inputs' mean at FF
     - -22.4 to +63.4 (centre +20.5)
     - 108.9 / 54.6
     - 35.7
     - +12.1 / +8.6
   * - exp1
     - the window step first written
     - stopped: an instance found by its sta name was NULL in the database
     -
     -
     -
   * - exp2
     - groups may stop 3.5 ps short of the target, then the whole offset is brought up; every internal leaf group
       gets a stage a round while the window's centre is late
     - -38.1 to +42.2 (centre +2.1)
     - 80.8 / 41.0
     - 30.7
     - +19.9 / +6.1
   * - exp3
     - the internal groups delayed 20 at a time, earliest at SS first, until the centre is within 0.5 ps
     - -40.3 to +40.3 (the stage's own figure; stopped in repair)
     -
     -
     -
   * - exp4
     - exp3, input leveling judged at SS, and output groups over 6 ps after their mean at SS lose a stage
     - -41.4 to +41.1 (centre -0.1)
     - 82.5 / 47.6
     - 30.7
     - +17.4 / +7.6

In exp4 the trim took a stage from 37 groups, and bringing the offset back up put one on 28 others, which then
ended latest: the span grew. The trim was taken out. The span that is left, about 80 ps, is the offset's 60 ps at
SS (30 at FF, about twice the delay at SS) and each group's own spread, as the stages come in whole steps of about
7.5 ps at FF.

Run v6
------

The tile's flow then ran from its clock-tree stage, with the window step of exp3 and input leveling at SS
(``RTI_PORT_CLOCK_LEVEL = 7``, ``RTI_PORT_CLOCK_BAND = 3.5``, ``RTI_PORT_CLOCK_CENTRE_CHUNK = 20``), in the
experiment's work folder (six threads, beside the top's second route of run ``rti_top_v3``):

.. code-block:: text

   [INFO FLW-0987] tile: 4 input port flop groups delayed by a stage, input port flops' mean 157.5 ps at FF
   [INFO FLW-0988] tile: 3 output port flop groups given a stage more for the whole offset
   [INFO FLW-0982] tile: 647 output port flops and 644 input port flops, 547 delay stages, offset 31.0 ps at FF
   [INFO FLW-0989] tile: 1362 of 3955 registers on port paths, from -20.0 to 59.1 ps of the mean at SS; 2593 internal flops in 400 leaf groups
   [INFO FLW-0990] tile: 25 steps, 500 internal leaf groups delayed a stage; port registers from -39.9 to 40.7 ps of the mean at SS

After the tree the estimates read setup +9.7 ps and hold +6.7 ps (4,109 hold buffers). The route (five passes)
and the finish stage ended at 17:49, and ``signoff run --only parasitics`` took sign-off's parasitics of that
database (folder ``build/signoff/rti_tile_v6_routed``). An sta session on it with them (run ``rti_top_v3``'s
script) read, against the mean of all registers:

.. list-table::
   :header-rows: 1

   * - routed, before the ECO
     - port registers
     - skew
     - offset (group means)
   * - v5, SS
     - -25.6 to +66.6 (centre +20.5)
     - 109.8
     - 69.8
   * - v6, SS
     - -40.9 to +44.1 (centre +1.6)
     - 85.0
     - 59.9
   * - v5, FF
     - -14.9 to +41.7
     - 64.9
     - 40.9
   * - v6, FF
     - -24.1 to +30.6
     - 54.7
     - 34.9

The first ECO of this run was not of its route. The ECO stages read ``5_route_pre_eco.odb``, a copy that the first
ECO of a work folder made of its routed database, and the work folder had been copied with run v5's. So the ECO,
its views and a whole sign-off run (folder ``build/signoff/rti_tile_v6``: clocks 61.1 ps at SS, setup -12.2 ps)
were of run v5's route with v6's hold list, and are not counted. The sta session above showed it: the final
database held v5's 611 delay stages, not v6's 1,047. The ECO stages of both levels now read the flow's own
routed database, ``5_3_fillcell.odb``, which the ECO's route never writes. The ECO then ran again:

.. code-block:: text

   [INFO FLW-0918] eco: 5 endpoints under 5.0 ps of hold at FF alone, worst -3.0 ps
   [INFO FLW-0964] eco: before repair, worst setup 59.5 ps, worst hold -65.5 ps (extracted)
   [INFO FLW-0926] eco: 5 hold buffers at 5 endpoints
   [INFO FLW-0967] eco: every signal wire destroyed (59352 nets); the detailed route starts from the guides
   [INFO DRT-0199]   Number of violations = 0.

(v5's ECO had 11 endpoints under the margin, down to -8.5 ps.)

Sign-off
--------

``signoff run signoff/rti_tile.toml -j 6``, every check, 15 minutes (folder ``build/signoff/rti_tile_v6b``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row rti_tile:clocks: remove the row
   FAIL  record       15 of 16 items passed
           fail power_mw: 25.952, recorded as 25.106 (within 0.502)
   SIGNOFF FAIL rti_tile (not signed off): 24 passed; failed: clocks, record

Every item of ``clocks`` passes: the port registers lie within 43.98 ps of the mean at SS (trail_out[117] at
346.2 ps, mean 302.3 ps), 35.35 ps at TT and 30.24 ps at FF, against 44.44 ps, and none of the 1,362 is over. The
margin at SS is 0.47 ps. Setup is +14.7 ps at SS, hold +0.85 ps at FF, power 25.95 mW at TT (7.45 mW of it in the
clock network), IR drop 0.30%, 59,088 cells placed, utilization 52.7%. The project's skew check
(``make check-skew-tile``) reads 81.6 ps at SS and 52.6 ps at FF over 3,955 registers, insertion mean 276.3 ps at
SS (320.0 ps at the latest register) and 164.4 ps at FF: both within their limits of 100 ps and 595 ps.

The pending row ``rti_tile:clocks`` was then removed, and the run repeated with ``--record``, which also writes the
new power figure to ``runs/signoff.csv`` (folder ``build/signoff/rti_tile_v6_final``):

.. code-block:: text

   SIGNOFF PASS rti_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was made in the experiment's work folder, a second checkout of the repository outside its usual place, so
``lock`` found no locked files beside it and compared nothing (not applicable); the locked files themselves are
unchanged. ``record`` wrote 14 figures to ``runs/signoff.csv`` and compared none. Coverage is 100% of lines and
branches, mutants 100% and 100% in control. Both sign-off runs read the same figures.

The project's floorplan check (``make check-floorplan-tile RTI_CHECK_STAGE=6_final``) passes: 59,088 cells, SLVT
12.1% (v5: 10.1%; the 500 centring stages are SLVT), 3,955 scan flops on four chains of 988 and 989, utilization
52.7%. An sta session on the final database with sign-off's parasitics reads the output port flops 34.9 ps after the
input port flops at FF (group means, registers classed by their paths to and from the ports: 644 and 649), and
at SS the port registers from 40.9 ps before to 43.9 ps after the mean of all registers (this session's arrivals
are about 8% longer than sign-off's).

What it changes for the top
---------------------------

The tile's views (LEF, one Liberty view a corner, each from a session of its own) come from this database; the
LEF is the same text as run v5's. The internal registers are clocked about 26 ps later at SS than in v5, so the
top's tree, balanced to v5's views, has to be matched again. A top built on these views reached global route in
the same work folder (run ``rti_top_v4``); no top on them has been routed.
The scan shift simulation of the final netlist (``make check-scan-tile RTI_SCAN_STAGE=6_final``) passes: four
chains of 988 and 989 flops, a pattern flushed through each in shift mode, 0 bits wrong (11 s).

Sign-off again on the present RTL
---------------------------------

The top's ``levels`` check of run ``rti_top_v6`` failed because this tile's sign-off report predates the RTL
changes of runs ``rti_top_slot_order`` and ``rti_top_intake_stage`` (``rti_loader``, ``rti_vtx_intake``,
``rti_ray_intake``, ``rti_regs_core``, ``rti_result``; none is a tile file). The whole tile sign-off ran again on
the same GDS and views at commit ``4a18e1e`` (``signoff run signoff/rti_tile.toml -j 2 --out
build/signoff/rti_tile_v6_rtl2``, 54 minutes on two threads beside other runs): SIGNOFF PASS, 26 checks pass,
``record`` compared its 16 figures and passed. The top's next sign-off reads this report.
