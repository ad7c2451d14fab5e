Top v3: the ECO on routed v2 with the clock matched again
=========================================================

Run ``rti_top_v3`` is the top's ECO stage (``make rti_top-eco``, commit ``a02c579``, eight threads) on the routed
database of run ``rti_top_v2``, with the SS and FF parasitics of ``rti_top_v2_signoff``. It adds two steps to the
ECO of run ``rti_top_eco`` and routes every signal net again from its guides (``RTI_TOP_ECO_REROUTE_ALL = 1``).

Clock rematch
-------------

The top's tree was matched to the tile's clock-tree views of run v4. With sign-off's parasitics and the routed
tile's views, the west end's registers arrived 95.1 ps after the tiles' registers at SS, which cost the paths from
the west end into the tiles their setup and the paths out of the tiles their hold at SS. The stage now takes out
the last buffers of the west end's delay chain (``clock_west_delay_*``), as many as bring the west end nearest the
array at SS:

.. code-block:: text

   [INFO FLW-0946] top eco: before repair, worst setup -131.9 ps, worst hold -94.4 ps
   [INFO FLW-0970] top eco: west end 1042.1 ps, array 947.0 ps at SS, 34.7 ps a delay buffer: 3 of 18 taken out
   [INFO FLW-0971] top eco: west end 917.5 ps, array 947.0 ps at SS after the rematch
   [INFO FLW-0946] top eco: after the clock rematch, worst setup -131.9 ps, worst hold -81.2 ps

The last buffer of the chain drove the west end's two roots and took 47.9 ps, so three buffers moved the west end
124.6 ps, not the 104 ps that the mean step gave; it now sits 29.5 ps before the array at SS.

Hold at the pin
---------------

In run ``rti_top_eco``, ``repair_timing -hold`` left the vertex data ports at -94.4 ps, though their capturing
flops had +197.5 ps of setup at SS. Each port's input buffer also drives paths without setup to spare, and the
repair judges a buffer by the driver's slack. The stage now puts delay buffers (``BUFx2_ASAP7_75t_R``) at every
endpoint still under 5 ps of hold, one at a time, while the endpoint keeps 20 ps of setup; a tile's input pin gets
them at its net's driver, outside the tile.

.. code-block:: text

   [INFO RSZ-0094] Found 582 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1519 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0946] top eco: after repair (placement estimates on the new nets), worst setup -39.9 ps, worst hold -81.2 ps
   [INFO FLW-0972] top eco: 1000 delay buffers at 463 endpoints; 228 endpoints left under the hold margin
   [INFO FLW-0946] top eco: after hold at the pin, worst setup -39.9 ps, worst hold -25.4 ps
   [INFO FLW-0974] top eco: u_tile[0]/scan_in[1] left at hold -25.4 ps, setup 19.1 ps, after 4 stages

The worst setup left, -39.9 ps at ``u_table/tag_equal_q[7]``, is inside the top and is not moved by the rematch.
The endpoints left under the hold margin are tile input pins: the four scan inputs of tile 0 (down to -25.4 ps)
and bus inputs of the south row and of tiles 8 to 15 (down to -4.2 ps). Their setup and hold windows are narrower
than a delay buffer's SS to FF spread allows, since a buffer adds about twice as much at SS as at FF. The scan
inputs come from the top's scan ports through the west end; the bus inputs from the load-store unit's ports.

Four earlier starts of this stage were stopped before their route. One crashed in the new step on a path found
before an insert_buffer (``sta::Path::vertex``). One was stopped when the step, tried on the routed tile, showed
that it compared slack in seconds with slack in ps. One left the tile input pins out and ended at -48.4 ps of hold
(139 buffers at 34 register endpoints). One allowed eight buffers an endpoint and ended as this one, at -25.4 ps;
this run allows sixteen and names the endpoints that are left.

Route
-----

The repair session took 21 minutes (eight threads, 7.2 GB) and wrote ``5_4_eco.odb`` with 15,075 nets rerouted in
the incremental global route, then every signal wire destroyed (124,666 nets). A first form of the stage destroyed
the wires before the incremental global route had ended; that route then took every net again on one thread and
had not ended after 28 minutes, so it was stopped.

The detailed route (``eco_route.tcl``, eight threads, alone on the machine) ran as the flow's own route of run v2
had, and passed its ninth pass with 46 violations. Its tenth pass grew to 49 GB, and the kernel ended it at
2 h 18 min; nothing was written.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 52,529
     - 8,728
     - 7,170
     - 480
     - 119
     - 82
     - 51
     - 46
     - 46
     - ended at 50%
   * - minutes
     - 36.7
     - 41.2
     - 22.3
     - 13.6
     - 3.5
     - 2.2
     - 1.4
     - 1.0
     - 0.9
     -
   * - peak GB
     - 38.7
     - 41.7
     - 41.7
     - 41.7
     - 41.7
     - 41.7
     - 41.7
     - 41.7
     - 41.7
     - 49 when ended

The top's ECO route now stops after the ninth pass (``RTI_ECO_ROUTE_ITERATIONS_rti_top = 9``). A second route of
the same ``5_4_eco.odb`` could not end within the session, so it was stopped in its first minute. The top's
databases and GDS are still those of run ``rti_top_v2``, and no sign-off has run on v3. The ECO's database,
``5_4_eco.odb``, is the next session's starting point: ``make rti_top-eco-route rti_top-from-finish``. The
scan shift simulation of the ECO's netlist (``make check-scan-top RTI_SCAN_STAGE=5_4_eco``) was started beside the
first route: Icarus grew to 13.5 GB while building it, and the kernel ended it, as its OOM score asked.

With no routed database, ``make check-skew-top`` was run on the ECO's database with placement estimates (a scratch
work folder, ``RTI_SKEW_STAGE = 4_eco`` linked to ``5_4_eco.odb``): skew 182.6 ps at SS and 206.2 ps at FF,
insertion 1,042.5 ps and 668.7 ps. The estimate puts the tiles' clock pins at 711.3 to 717.7 ps at SS, where
extraction of routed v2 put them at 612.6 to 631.0 ps, so it is no guide to the routed figures.

Other findings
--------------

- Synthesis and the ``rtl`` check. In the top's netlist, the unpacked array ``ray_info`` of the result stage is
  named as two memory words of 188 bits (``u_result.ray_info[0][100]``), where sign-off reads eight stages of 47
  bits from the RTL; 141 of its registers are therefore reported only in the RTL and 141 only in the netlist. With
  ``SYNTH_SLANG_ARGS = --no-implicit-memories`` (``read_slang`` then infers no memory without an attribute), a
  synthesis of the top alone in a scratch work folder named them ``u_result.ray_info[100]`` and the like, one
  vector, with 13,418 flops (``DFFHQNx1``) against the 13,423 of the netlist of run v2. Whether sign-off then matches them is not known: the setting has not
  been taken through a run.
- The tile's port window. An sta session on the routed tile of run ``rti_tile_v5_eco`` with sign-off's SS
  parasitics and the functional SDC, taking the registers reached from an input (``find_timing_paths -from
  [all_inputs]``) and those that reach an output (``-to [all_outputs]``), finds 1,362 port registers, as sign-off
  does. Against the mean arrival of all 3,955 registers, at SS the 649 input port flops arrive 25.6 ps before to
  7.4 ps after it, and the 644 output port flops 41.0 to 66.6 ps after it; at FF, 14.9 ps before to 10.1 ps after
  and 24.9 to 41.7 ps after. This session's arrivals are about 8% longer than sign-off's (its trail_out[167] is
  at 377.3 ps, sign-off's at 351.1 ps), so only the shape counts: the span from the earliest input port flop to
  the latest output port flop, 92.2 ps at SS, is wider than the window of 88.9 ps, and the 2,593 internal
  registers, whose mean sits 9.2 ps before the whole mean, pull the centre early. Both the groups' own spread and
  where the internal registers sit have to change, not the offset alone.

Second route (ended by the memory limit)
----------------------------------------

``make rti_top-eco-route rti_top-from-finish`` (eight threads, commit ``3cabb7f``) routed the kept ``5_4_eco.odb``
again. Its passes gave the same counts as the first route (52,529 after the first pass, 46 after the eighth). Half
way through the ninth pass the router grew from 38.5 GB to 43.1 GB and on to 47.2 GB, and the kernel ended it at
2 h 12 min; nothing was written. A tile clock-tree run of this session (about 2 GB, OOM score 800) ran beside it,
which the router's own growth in that pass left no room for. The top's ECO route now stops after the eighth pass
(``RTI_ECO_ROUTE_ITERATIONS_rti_top = 8``): in the first route the ninth pass did not lower the 46 violations
either. The top's databases are still those of run ``rti_top_v2``.
