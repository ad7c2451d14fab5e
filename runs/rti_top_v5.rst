Top v5: the clock tree matched again, routed on the views of tile v6
===================================================================

Run ``rti_top_v5`` starts from run v4's placed database (synthesis with register names kept, on the views of tile
v6) and runs the clock tree, global and detailed routing and the finish stage again (``make rti_top-from-cts``,
eight threads), with commit ``1e3e60b``: a round of the clock tree's delay matching now fills four fifths of the
west end's gap at most.

In run v4 the first round put 19 delay buffers ahead of the west end for a 592 ps gap; they gave 680 ps, and the
array was then delayed 113 ps to meet the west end, which is why the array's clock reached the tiles' pins 98 ps
later than in run v2. Here the first round takes 15 and the second none:

.. code-block:: text

   run v4: [INFO FLW-0996] top: west end 1155.7 ps, hold register 1169.1 ps, array 1156.8 ps (860.3 at the pins and 296.5 inside)
           [INFO FLW-0999] top: 31 delay buffers match the west end and the hold register to the array
           worst slack max -81.46   worst slack min -110.87
   run v5: [INFO FLW-0996] top: west end 1031.9 ps, hold register 1056.0 ps, array 1043.7 ps (747.2 at the pins and 296.5 inside)
           [INFO FLW-0999] top: 24 delay buffers match the west end and the hold register to the array
           [INFO RSZ-0032] Inserted 1330 hold buffers.   (run v4: 1893)
           worst slack max -60.00   worst slack min -99.89
   4_1_cts 11 min 47 s (3.8 GB); 5_1_grt 8 min 5 s (5.2 GB): 12.50% of the resources used, no overflow,
   1,099,447 um of wire

The figures above are the flow's own, at SS with placement estimates and derates included. The worst hold is the
ray intake's record register from its input port.

Port registers on the clock tree
--------------------------------

A session of its own on the clock-tree database (placement estimates, the functional SDC read after the tree as
sign-off reads it) found the 1,174 registers on core_clk's port paths from -31.8 to +113.4 ps of the mean clock
arrival at SS (derated arrivals, mean 1,040.5 ps), 272 of them more than 35 ps after it: the vertex intake's 256
beat registers (+35.4 to +63.1 ps) and the ray intake's 16 query tags (+112.1 to +113.4 ps). Both sit under a
clock gate that the tree put behind a chain of its own delay buffers (``delaybuf_21`` to ``delaybuf_25``). The
port window step (``top_port_window.tcl``, commit ``43e1093``) moves the two gates' clock inputs up their own
clock paths, by 65.6 and 126.7 ps at the driver, and then finds the port registers from -32.2 to +30.6 ps of the
mean. This run's route was started before that step existed, so its tree does not have it; the ECO stage does.

Detailed route and finish
-------------------------

Eight threads, stopping after the seventh pass as the configuration sets (1 h 47 min, 42.7 GB peak):

.. code-block:: text

   pass        0       1      2     3     4     5     6
   violations  51,684  7,980  7,242  504   205   110   87   then 37 in the router's last report
   time (min)  27      32     19     13    5     3     2
   871,210 um of wire, 1,275,194 vias

The 37 violations left: 25 M3 spacing between scan-enable leaf nets (and one result-queue net and one divider
net) and the M3 landings of VSS and VDD via stacks, 4 shorts and 1 end-of-line spacing between ``entry_slot[0]``
and ``entry_slot[6]`` on M2, and 6 end-of-line keep-outs and 1 short between ``tile_trail_in[2833]`` and
``tile_trail_in[2862]`` on M6 at tile 7 (run v2 left 39 of the same kinds). Finish and GDS ran through
(``6_final.gds`` streamed again from the mended DEF).
