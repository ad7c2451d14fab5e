Tile: the ECO on routed run v5 and its sign-off
===============================================

The ECO stage of ``rti_tile_v5_signoff`` had crashed five times before its detailed route had run through. This
record is of its sixth run and what followed. It is the ECO of the kit's closing notes, in the fallback form they
give: every signal wire is destroyed after the repair, and the tile is routed again from the kept guides
(``RTI_ECO_REROUTE_ALL = 1``, commit ``eef0fa4``, eight threads, 27 minutes in all).

.. code-block:: text

   [INFO FLW-0918] eco: 11 endpoints under 5.0 ps of hold at FF alone, worst -8.5 ps
   [INFO FLW-0964] eco: before repair, worst setup 70.4 ps, worst hold -87.6 ps (extracted)
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0930] eco: 7 of 14 loads of scan_en_root_net moved behind a buffer at 83.88 69.14 um
   [INFO FLW-0926] eco: 12 hold buffers at 11 endpoints
   [INFO FLW-0965] eco: 69 nets touched by the repair
   [INFO FLW-0967] eco: every signal wire destroyed (59359 nets); the detailed route starts from the guides
   [INFO DRT-0199]   Number of violations = 10927.     iteration 0, 6 min 25 s, 17.2 GB peak
   [INFO DRT-0199]   Number of violations = 0.         iteration 4
   Total wire length = 293997 um (after iteration 1)

No net was read as broken, so the crash of the earlier runs came from the router reading the routed wires that
the stage kept. The finish stage and the abstract (``RTI_ABSTRACT_SOURCE = 6_final``) then ran: the LEF is the
same text as v5's, and the abstract's corridor check passed (``FLW-0916``: 2 M6 shapes in the corridor, all in
the window). The mean insertion at the registers in the views is 282.4 ps at SS, 209.5 ps at TT and 167.8 ps at
FF (late).

Sign-off
--------

``signoff run signoff/rti_tile.toml -j 3``, every check, 31 minutes (``build/signoff/rti_tile_v5_eco``):

.. code-block:: text

   SIGNOFF FAIL rti_tile (not signed off): 21 passed; failed: routing, drc, lvs, slack, electrical; open: clocks

- ``slack`` and ``electrical`` now pass every item; each fails only on its ``signoff/pending`` row, which has
  nothing left to hold (``nothing fails under the pending row``). Setup +14.8 ps at SS, hold +0.33 ps at FF
  (``record``: setup_slack_ns 0.01479, hold_slack_ns 0.000329). The hold ECO and the split of the scan-enable
  root did what they were for.
- ``clocks`` is open as before: port registers 61.6 ps from the mean at SS (571 of 1,362 over) and 47.0 ps at TT
  (14 over), against 44.4 ps.
- ``routing`` fails: 14,147 M2, 725 M3, 461 M4 and 130 M5 minimum-area violations, and 511 M2, 3,351 M3, 434 M4
  and 11 M5 corner-spacing violations. ``drc`` fails on the same kind (161 M2.S.6, 931 M3.S.6 corner-to-corner).
  The routed database of this ECO holds no patch at all (``RECT`` in its DEF: 0, against 89,512 in v5's), though
  the router counted 0 violations, and its wires are written as one chain of vias and turns each. The stage
  extracted parasitics in the same session after the route, for its closing slack figure; the extraction's
  reordering of the wires is the likely cause. Routed again in a session of its own, with nothing extracted
  after it (below), the same ECO kept 90,030 patches.
- ``lvs`` and ``drc`` also failed on 11 M2 wire ends missing from the GDS. Each is a wire whose last segment is
  3 nm long and has no extension; KLayout's DEF reader joins it into the path and draws the path's end without
  the database's extension (one ``Joining path ... short-edged`` warning for each). ``def_short_ends.py`` now drops
  such end points from ``6_final.def`` before the GDS is streamed (11 dropped here, 0 warnings after).
- every other check passes: power 25.1 mW at TT, IR drop within its limit, coverage, gatesim, equiv, rtl,
  crossings, sdc, constrained and exceptions.

The project's own checks on this ``6_final``: skew 101.7 ps at SS (limit 100, fail) and 60.3 ps at FF;
insertion mean 263.3 ps at SS and 156.9 ps at FF (limit 595); the scan shift simulation passes through every chain
(``check-scan-tile``, 10 s).

Routed again in a session of its own
------------------------------------

The stage now writes ``5_4_eco.odb`` after its repair, and ``eco_route.tcl`` routes it in a session of its own
(commit ``5127483``; the repair session of this second run made the same 12 hold buffers and the same split).
Eight threads, 20 min 31 s, 17.3 GB peak, beside the CI rehearsal: 10,927 violations after the first pass, then
1,373, 775, 25, 1, 1 and 0, as in the first run; 90,030 patches in the routed wires. The script file was edited
while the run read it, so after writing ``5_route.odb`` the session stopped on a stray line (``invalid command
name "-verbose"``) and the Makefile's chain ended there; ``make rti_tile-from-finish`` and ``make
rti_tile-abstract RTI_ABSTRACT_SOURCE=6_final`` were then run on that database. The finish stage dropped the short
wire ends (``def_short_ends.py``) and streamed the GDS.

Sign-off of the final tile
--------------------------

The short ends gave way to one more kind: two one-point paths (``NEW M2 ( 60990 48411 )``), which the database
draws as a square of the wire's width and KLayout not at all, so lvs and drc read 2 M2 wires missing.
``def_short_ends.py`` now also writes such a path as that square (9 here), and ``gds_own_vias.py`` gives the tile's
via cells its own name (see ``rti_top_v2_signoff``). ``make rti_tile-gds`` streamed the GDS again, and a whole run
followed (``signoff run signoff/rti_tile.toml -j 3 --record``, 31 minutes, folder
``build/signoff/rti_tile_v5_eco_final``, with the pending rows for slack and electrical removed):

.. code-block:: text

   PASS  lvs          7 of 7      PASS  electrical   13 of 13     PASS  slack        30 of 30
   PASS  routing      6 of 6      PASS  drc          3 of 3       PASS  ir           2 of 2
   OPEN  clocks       8 of 10: port registers 61.6 ps from the mean at SS (571 of 1,362 over), 47.0 ps at TT
   SIGNOFF OPEN rti_tile (not signed off): 25 passed; open: clocks; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Figures (``runs/signoff.csv``): setup +14.8 ps at SS, hold +0.33 ps at FF, 21,221 timed endpoints, cell area
7,560 um2, wire 293,830 um, power 25.1 mW at TT, IR drop 0.31% (2.17 mV). ``drc`` ran the kit's deck on 36 of the
die's 154 windows, as sign-off draws them; 10,963 markers in 14 rules that stock blocks break too are not judged.
``make check-floorplan-tile RTI_CHECK_STAGE=6_final``: 59,119 cells, SLVT 10.1%, 3,955 scan flops on four chains of
988 to 989, utilization 52.7%, PASS.
