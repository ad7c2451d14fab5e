Top v7: the present RTL and flow, up to global route
=====================================================

Run ``rti_top_v7`` builds the top from synthesis at commit ``4a18e1e``'s RTL and flow (the ray port stage and
the registered record events of run ``rti_top_intake_stage``, the rail feeds in the floorplan stage, the
scan-enable spine and repair) on the views of tile v6 (``make rti_top-cts`` on eight threads, then ``do-grt``).
Routed v6k's databases were moved out of the build folder first. It reached global route in 33 minutes; it was
not routed in detail, since that takes some two hours and the session was ending.

.. code-block:: text

   synthesis                 107,853 cells (141,000 with buffers as Yosys counts them)
   floorplan                 [INFO FLW-0949] rail feeds: 84 via stacks added from M7 to M2 rails of VDD (8 shapes each)
                             [INFO FLW-0949] rail feeds: 84 via stacks added from M7 to M2 rails of VSS (8 shapes each)
   clock-tree stage          [INFO FLW-0942] scan enable: root, 4 spine, 36 branch and 675 leaf buffers
                             [INFO RSZ-0038] Inserted 4 buffers in 1 nets.
                             [INFO FLW-0979] top: hold net rebuilt from hold_q, 10 placement buffers removed, 8 column buffers in the row channel
                             [INFO FLW-0996] top: west end 936.2 ps, hold register 934.3 ps, array 922.3 ps (625.8 at the pins and 296.5 inside)
                             [INFO FLW-0962] port window: round 3, 884 port registers of 13472, from -35.1 to 32.7 ps of the mean 938.1 ps at SS; 1 beyond 35.0 ps
                             worst slack max -9.50     worst slack min -24.94      (v6k: -91.49 and -5.41)
   global route              0 / 0 / 0 overflow, 1,080,791 um (6 min 47 s)

With the ray port behind its stage, the port registers are 884 instead of 1,174: the subtriangle table's tag
comparison registers and the ray intake's queue control no longer take a port path. Setup after the clock-tree
stage's repair goes from -91.5 ps (v6k) to -9.5 ps by estimate; the setup repair's last worst endpoint was the
vertex intake's ready register. The worst hold, -24.9 ps, is the new ``record_sent`` register in the result stage,
which takes ``hit_ready`` from the port with a minimum input delay of 0, and which the stage's repair left.

Not done: the detailed route, finish, ECO and sign-off of v7.
