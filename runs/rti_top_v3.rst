Top v3: the ECO on routed v2 with the clock matched again
=========================================================

Run ``rti_top_v3`` is the top's ECO stage (``make rti_top-eco``, commit ``ae4ead9``, eight threads) on the routed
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
