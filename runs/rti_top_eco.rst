Top: the ECO on routed run v2
=============================

The top's ECO (``make rti_top-eco``: ``top_eco.tcl``, then ``eco_route.tcl`` in a session of its own) answers the
findings of ``rti_top_v2_signoff`` on the routed database of run ``rti_top_v2``, with that run's SS and FF
parasitics (``RTI_TOP_ECO_SPEF_DIR``). It has no result: its repair ran, and its detailed route stopped twice.

First try, routing only
-----------------------

The stage's first form mended only the router's 39 violations (commit ``eef0fa4``, eight threads). It took out the
33 supply via stacks at the M3 markers and routed the two trail nets at tile 7's east edge again:

.. code-block:: text

   [INFO FLW-0935] top eco: 39 violations in .../5_route_drc.rpt
   [INFO FLW-0939] top eco: 33 supply via stacks taken out (264 shapes)
   [INFO FLW-0940] top eco: 2 signal nets routed again: {tile_trail_in\[2795\]} {tile_trail_in\[2825\]}
   [ERROR DRT-1231] Pin u_ray_intake/u_convert/product_carry_1\[8\]$_DFF_P_/SE does not have access point

The router stopped at the start of its first pass, on a scan-enable pin at (27.7, 16.5 um) that the ECO had not
touched and that lies far from every marker. Its workers had grown to 40 GB by then, and the kernel ended the
session and, before it, the sign-off run of ``rti_top_v2_signoff`` beside it.

Second try, repair and routing
------------------------------

Repair session (commit ``eef0fa4``, eight threads, 15 minutes, the routed tile v5's views after its ECO):

.. code-block:: text

   [INFO FLW-0946] top eco: before repair, worst setup -131.9 ps, worst hold -94.4 ps
   [INFO RSZ-0034] Found 47 slew violations.
   [INFO RSZ-0038] Inserted 33 buffers in 47 nets.
   [INFO RSZ-0094] Found 1099 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1812 instances: 67 up, 0 up match, 0 down, 1745 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1285 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0946] top eco: after repair (placement estimates on the new nets), worst setup -55.3 ps, worst hold -94.4 ps
   [INFO FLW-0949] top eco: 84 via stacks added from M7 to M2 rails of VDD (8 shapes each)
   [INFO FLW-0949] top eco: 84 via stacks added from M7 to M2 rails of VSS (8 shapes each)
   [INFO FLW-0939] top eco: 33 supply via stacks taken out (264 shapes)
   [INFO FLW-0940] top eco: 14395 signal nets routed again, 2 of them named by violations

The session's worst setup and hold before repair are within 0.2 ps of sign-off's (-131.9 and -94.2 ps), so reading
the SDC after the parasitics gives sign-off's view here too. Hold repair brought the total from -7.9 ns to -0.90 ns but left
the worst endpoint, ``u_vtx_intake/beat_q[0][2]``, at -94.4 ps.

Route session, eight threads alone on the machine: the first pass took 30 min 27 s and left 16,708 violations
(40.4 GB peak); 35 minutes into the second pass the router stopped again on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ray_intake/u_convert/u_shear_divider/divisor_1\[183\]$_DFFE_PP_/SE does not have access point

Both pins are scan-enable pins of scan flops in the ray intake whose neighbours' wires the ECO kept. The stage's
loop took the router's error for a failure of its own, since the Tcl error carries only the code, and did not
try again; it now reads the pin from the log. Each try costs from ten minutes to over an hour at some 40 GB, so
no further try fitted this session. ``RTI_TOP_ECO_REROUTE_ALL = 1`` routes every net again from its guides, as
the tile's ECO does (the top's full route took 2 h 12 min in run ``rti_top_v2``); it has not run.

The top's databases and GDS are therefore still those of run ``rti_top_v2``.

Own checks on the routed top (run ``rti_top_v2``)
-------------------------------------------------

- ``make check-pin-offset`` on ``6_final``: 11,346 connections, total offset 0.000 um, PASS.
- ``make check-floorplan-top RTI_CHECK_STAGE=6_final``: 126,373 cells, SLVT 0.8%, 13,294 scan flops (core chains
  6,607 and 6,607, fabric 80), utilization 45.7% of 49,731 um2, outline 1,114.176 x 293.568 um, PASS. It first
  failed on 26,389 filler and decap cells in the row channel between the tile rows; those cells hold no logic, and
  the rule now passes them. The rule's own bad input, one scan flop moved into the channel
  (``tests/cases/check_floorplan_logic_in_channel.tcl``), fails it: ``1 cells other than buffers lie in the row
  channel``.
- The layout picture ``runs/rti_top_routed.png`` is of this database (``make rti_top-image RTI_IMAGE_STAGE=6_final
  RTI_IMAGE_TAG=routed``).
- ``make check-skew-top`` on ``6_final`` with the tile after its ECO (its own skew reports of that run), one
  corner a session:

  .. code-block:: text

     slow: flop 13214 registers 923.4 to 1078.0 ps (mean 980.9); SRAM 1002.4 to 1020.7 ps;
           tiles' clock pins 612.6 to 631.0 ps, their registers 263.3 ps after the pin on average
           insertion 76498 registers 835.7 to 1078.0 ps, skew 242.3 ps: FAIL (limits 595 and 100 ps)
     fast: flop 13214 registers 502.0 to 615.0 ps; SRAM 540.5 to 555.8 ps;
           insertion 76498 registers 502.0 to 616.1 ps, skew 114.1 ps: FAIL

  In run ``rti_first_full_pass`` (clock-tree top, tile v4) the skew was 155.8 ps at SS. The top was balanced to
  the tile's clock-tree views of run v4; the routed tile's registers now sit about 100 ps earlier than the top's
  flops at SS.
- ``make flat-timing`` on the routed top v2 and the tile after its ECO (both ``6_final``, extracted by the flow's
  rules; 8,236 drivers without a load unannotated), one session for each mode and corner, 17 minutes and 16 GB
  each:

  .. code-block:: text

                        func SS              func FF              shift SS             shift FF
     whole design       setup -131.9 ps      setup +86.9 ps       setup -4,778.2 ps    setup -4,251.1 ps
                        hold  -163.6 ps      hold  -59.1 ps       hold  -163.6 ps      hold  -59.1 ps
                        (shift: scan_en to u_regs/ahb_hrdata[16] SE)
     hops, worst        setup +358.3 (3->4)  setup +589.7 (3->4)
                        hold  +94.2 (11->12) hold  +30.6 (11->12)
     turn 7->8          +196.9 / +251.8      +465.1 / +144.2
     entry into tile 0  setup -6.9 ps (scan_in[1] to SI)   hold +20.0 ps at FF
     LSU input columns  setup -20.5 ps at SS (lsu_in[244] into tile 12); +243.1 ps at FF
     hold request       data 1,063.9 to 1,115.0 ps, capture clock 933.8 to 1,023.9 ps at SS: no miss

  The worst hold of the design is the vertex data port into ``u_vtx_intake/beat_q``, as at sign-off, but worse
  flat (-163.6 ps at SS against -94.2 ps): with the tiles' registers flat, the SDC's reference register at the
  mean arrival is another one, and the port budgets count from it. The hold request's setup miss of run
  ``rti_first_full_pass`` (-235.7 ps at tile 8) is gone. Each hop and the turn meet setup and hold at both
  corners; the entry into tile 0 misses setup by 6.9 ps at SS in functional mode (scan input into SI), and four
  LSU input columns miss setup by up to 20.5 ps at SS.
- ``make check-scan-top RTI_SCAN_STAGE=6_final RTI_ABSTRACT_SOURCE=6_final`` on routed v2 with the tile after its
  ECO: four array chains of 15,808 to 15,824 flops through all 16 tiles, two core chains of 6,607 and the fabric
  chain of 80, each flushed in shift mode in Icarus; PASS (build 93 s, simulation 7,494 s).
- ``signoff run --only drc`` on the top's GDS (``-j 2``, folder ``build/signoff/rti_top_v2_drc``) had finished 132 of
  its 672 windows after an hour, when the session was landed; it has no result.
