Top: run v2, on the tile's corridor abstract
============================================

Run v2 of ``rti_top`` was built from synthesis with commit ``6b72cdb`` in a work folder of its own (six threads to
global routing, eight for detailed routing). Its tile views were the LEF with the M6 corridor cut out
(``rti_top_corridor``) and, up to global routing, the Liberty views of the tile's clock-tree database of run v4
(the same as in ``rti_first_full_pass``). The routed tile v5's abstract, written later, has the same LEF text, so
the database fits tile v5; its Liberty views were put in place before detailed routing, which does not time.

.. code-block:: text

   1_synth 25 s, 2_floorplan 2 min, 3_3_place_gp 11 min, 3_4 and 3_5 5 min, 4_1_cts 18 min, 5_1_grt 14 min
   [INFO FLW-0996] top: west end 1057.3 ps, hold register 1069.4 ps, array 1060.7 ps (762.1 at the pins and 298.6 inside)
   [INFO FLW-0999] top: 28 delay buffers match the west end and the hold register to the array
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 340 hold buffers.
   worst slack max -61.29, worst slack min -29.44            4_1_cts (as in rti_first_full_pass)
   Total overflow 0 (M2 to M7), usage 12.25%                 5_1_grt

Detailed routing, eight threads:

.. code-block:: text

   iteration   violations   time     memory
   0           50,462       35 min   39.1 GB peak
   1            7,945       41 min   42.8 GB peak
   2            6,653       about 30 min
   3              414       17 min
   4              106        6 min
   5               63        3 min
   6               39        2 min   (guides tiles)
   7               39        1 min   (guides tiles)
   8                         ended by the kernel 14 min in (stubborn tiles): 46 to 49 GB, out of memory

The 39 violations left after the fifth pass were 48 metal spacing, 7 shorts and 6 end-of-line keep-outs in the
report of the fifth pass, nearly all on M3 between a scan-enable leaf net and VSS in the west end (x under
110 um). The router writes no database until it ends, so this try left none. Detailed routing was started again
with its last iteration set to 7 (``DETAILED_ROUTE_END_ITERATION = 7`` in the configuration), so that it ends before the stubborn-tile
passes.

Second try, with the router stopping after its seventh pass (eight threads, 2 h 12 min, 42.0 GB peak): the same
passes gave the same counts, 50,462 down to 39, and the router wrote its database with 39 violations (33 metal
spacing and 1 short on M3, 2 shorts and 3 end-of-line keep-outs on M6), 848,858 um of wire and 1,258,107 vias.
The finish stage then stopped in the final report's drop analysis (``PSM-0021``: M8 and M9 have no resistance in
the platform); the top's final report hook now gives them the extraction rules' values
(``top_final_report.tcl``), and the finish stage was started again on the routed database.

The finish stage then ran through (``6_report`` with the drop analysis, merge, 6_final.gds): 321,921 instances
in the final database, 187,160 of them filler, 26,658 timing repair buffers, 2,486 clock buffers, 20 macros.
This is the top's first GDS; it holds the routed tile v5 and its 39 routing violations.

A first sign-off run of a few checks on it (``signoff run signoff/rti_top.toml -D tile=FOLDER --only
lock,placement,size,structure,routing``, folder ``build/signoff/rti_top_v2_partial``, FOLDER the tile v5 views and
GDS), at the end of the session:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   OPEN  size         1 of 2 items passed: 96,219 cells (at most 48,000), buffers and ties aside; pending

   FAIL  routing      4 of 9 items passed, 1,542 s: the router's 39 violations (33 M3 spacing, VSS to scan-enable
                      leaf nets in the west end; a short VSS to net12480 on M3; a short and 3 end-of-line keep-outs
                      on M6 between tile_trail_in[2795] and [2825] at u_tile[7]'s east edge, 1080.8, 117.3 um)

The rest of the top's sign-off (timing, clocks, power, IR, drc and lvs not started), the top's own checks on the routed database and the ECO of its 39 violations are still to run.
