Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. Each row below is a fault that was shown
with a concrete case, the fix that went into the specification, and the test or run that covers it. Rows S1 to S4
come from a second reading of the plan and the requirements. Rows V1 to V5 come from the review of the change that
lets a micro-triangle share only a vertex with the one before it. A run named here is a run of the top-level testbench
(``+test=NAME``) unless it names a script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 64 rays a subtriangle with the decoder ahead: bank 0 was freed once S3 was loaded, and S11's header replaced
       S3's while 42 of S3's rays had still to arrive
     - fatal
     - a table entry is freed only when its subtriangle is closed and its last ray has entered tile 0
     - run ``r1``
   * - R2
     - matching by bank occupancy: a never-sent tag held ``ray_ready`` low for ever, and a decoder eight ray-less
       subtriangles ahead made a good ray fail
     - fatal
     - binding by tag order with close on match, a wait limit, and drop of closed ray-less subtriangles
     - run ``r2``
   * - R3
     - a counter read during a core reset kept ``ahb_hreadyout`` low for the whole reset
     - serious
     - core-in-reset flag on the fabric side; ERROR at once, and ERROR for a handshake in flight
     - run ``r3``
   * - R4
     - a ray reading its triangle register in its third logic cycle saw the next subtriangle at every boundary
     - fatal
     - a ray reads its triangle register in cycle 0 only; loads written from the input flops; first new ray 17 cycles
       after the last old one
     - run ``r4``
   * - R5
     - a core reset after beats 0-7 left every later subtriangle eight beats off
     - serious
     - beat index in every beat; discard until beat 0 after a reset or a bad index
     - run ``r5``
   * - R6
     - a clock trunk running east clocked column 7 some 160 ps after column 0 at SS
     - fatal to a target
     - clock to the middle of the array, balanced H-tree, delay-matched branch for the west end
     - ``make check-skew-top`` on the top's clock-tree database with the routed tile (run
       ``rti_first_full_pass``): the 16 tiles' clock pins within 6.5 ps at SS and 3.9 ps at FF, but insertion
       1,092.5 ps at SS and 671.8 ps at FF, and skew 155.8 ps at SS and 159.2 ps at FF; on the routed top v2 with
       the tile after its ECO (run ``rti_top_eco``): tile clock pins 612.6 to 631.0 ps at SS, insertion 1,078.0 ps at
       SS and 616.1 ps at FF, skew 242.3 ps at SS and 114.1 ps at FF, the tiles' registers about 100 ps before the
       top's flops; the top's ECO takes three delay buffers out of the west end's branch, which puts the west end
       29.5 ps before the array at SS by its estimate (run ``rti_top_v3``), but its route has not run to its end;
       on the routed top v5 with the tile of run v6 (run ``rti_top_v5``): tile clock pins 597.0 to 615.2 ps at SS,
       the tiles' registers 835.4 to 935.3 ps and the top's flops 909.6 to 1,208.2 ps, insertion 1,208.2 ps at SS
       and 728.2 ps at FF, skew 372.7 ps at SS and 231.8 ps at FF; after its ECO (run ``rti_top_v5_eco``)
       insertion 1,034.4 ps at SS and 610.3 ps at FF, skew 216.6 ps at SS and 174.9 ps at FF, the west end matched
       at SS but some 85 ps early at FF; with the west end fed from the trunk, routed v6 before its ECO (run
       ``rti_top_v6``): tile clock pins 583.1 to 613.0 ps at SS, insertion 957.9 ps at SS and 614.2 ps at FF,
       skew 143.3 ps at SS and 90.3 ps at FF; on routed v7 before its ECO (run ``rti_top_v7``): tile clock pins
       593.9 to 633.7 ps at SS, insertion 1,007.6 ps at SS and 665.5 ps at FF, skew 175.2 ps at SS and 121.1 ps at
       FF, the west end's SRAMs the latest sinks; after its ECO insertion 955.3 ps at SS and 630.4 ps at FF, skew
       135.0 ps at SS and 99.6 ps at FF; SLVT repeaters every 130 um on the trunk and H-tree put the tile clock
       pins at 461 ps at SS by estimate (run ``rti_top_clock_v7c``), and 30-flop SLVT leaves in the tile its latest
       register 244.8 ps after the pin (run ``rti_tile_clock_v7``), about 692 ps in all, not yet routed; open
   * - R7
     - top utilization counted over the free west-end area read 14%, whatever the width
     - serious
     - top utilization is top cells plus SRAMs over the west-end and turn areas
     - ``make check-floorplan-top``: 41.9% placed (run ``rti_top_placed``), 45.7% of 49,731 um2 after the clock
       tree (run ``rti_first_full_pass``) and on the routed top v2 (run ``rti_top_eco``); 45.2% on the routed top
       v5 (run ``rti_top_v5``), 46.1% after its ECO (run ``rti_top_v5_eco``); 44.4% of 49,948 um2 on the routed
       top v7 before its ECO and 44.8% after it (run ``rti_top_v7``)
   * - R8
     - ``hold`` froze the launch registers but not the SRAM read, so a ray or load beat was lost on release
     - serious
     - the draining banks' chip enables are gated in the freeze cycle; ``rti_sram`` keeps its read data
     - run ``r8``
   * - R9
     - with the tile width on a 0.192 um grid, mirrored bus pins fell half a track off
     - serious
     - tile width 0.048 n + 0.024 um, height and origins on 0.192 um
     - ``make check-pin-offset``: 11,346 connections, total offset 0.000 um on the placed and clock-tree top
       (runs ``rti_own_checks_first``, ``rti_first_full_pass``); seen to fail on a tile moved by one track
       (``tests/cases/check_pin_offset_moved_tile.tcl``); 0.000 um over the same 11,346 connections on the routed
       top v2 (run ``rti_top_eco``), on the routed top v5 (run ``rti_top_v5``) and after its ECO (run
       ``rti_top_v5_eco``), and on the routed top v7 before and after its ECO (run ``rti_top_v7``)
   * - R10
     - three logic cycles a tile could not hold projection, edge functions and distance at SS
     - fatal to the clock target
     - two field groups four cycles apart, seven logic cycles a tile, stages budgeted from bit widths
     - signoff ``slack`` on the routed tile: setup -5.3 ps at SS on 6 of 7,913 endpoints, all in the distance
       divider (run ``rti_tile_v4_signoff``); after the routed tile's ECO, +14.8 ps at SS and +0.33 ps of hold at
       FF, every item passed (run ``rti_tile_v5_eco``); ``FIGURE latency_cycles`` of run ``workload``: 106
   * - R11
     - a tile sized at 58% of its synthesized area placed at 67-77%, and the SRAM stack did not fit the south half
     - serious
     - trial floorplans from synthesized area x 1.07 x 1.2 / 0.58; SRAM columns centred on the row channel
     - routed tile 52.7% by ``make check-floorplan-tile`` and signoff (runs ``rti_tile_v4_signoff``,
       ``rti_tile_v5_eco``); the outline that 58% of the routed area gives is proposed in the README; routed top
       v2 45.7% of its free area (run ``rti_top_eco``), routed top v5 45.2% (run ``rti_top_v5``), 46.1% after its
       ECO (run ``rti_top_v5_eco``), routed top v7 44.4% before its ECO and 44.8% after it (run ``rti_top_v7``)
   * - R12
     - the top's IR share failed with one source point a bump
     - serious
     - 0.75% in the tile and 2.25% at the top; bumps modelled as the points under each pad
     - bumps at 38.4 um, ``make bump-sources`` (integration notes); signoff ``ir`` on the routed tile v3 passed
       (run ``rti_tile_v3_signoff``); on tile v4, run again alone after the machine's memory limit ended it, 0.31% (run
       ``rti_tile_v4_signoff``), 0.31% after its ECO (run ``rti_tile_v5_eco``); the routed top v2 read 5.35% on
       VDD and 3.40% on VSS against 2.25%, from rows under the SRAM halos without via stacks (run
       ``rti_top_v2_signoff``); the routed top v5 read 9.16% on VDD and 7.76% on VSS, in the west end next to the
       SRAM columns, the worst at its clock delay chain by the west edge (run ``rti_top_v5_signoff``); with the ECO's
       stacks under the SRAM halos, routed v5 after its ECO reads 2.249% on VDD and 1.99% on VSS, and signoff
       ``ir`` passes the drop (run ``rti_top_v5_eco``); with the stacks in the floorplan stage, routed v7 before
       its ECO reads 2.270% on VDD, in tile 0, and 2.02% on VSS, and the same after its ECO (run ``rti_top_v7``);
       open
   * - S1
     - the edge functions waited for the trailing group, leaving three cycles for them and the distance
     - fatal to the clock target
     - the projected entry edge travels in the leading group; the edge function, candidate and best in the trailing
     - tile pipeline table in the specification; placed timing of the tile; run ``workload``
   * - S2
     - after a core reset, one ray for a lost subtriangle closed every later subtriangle, so all later rays timed out
     - serious
     - tags ascend modulo 2^16; an older or absent tag errors at once and closes nothing; only a newer tag closes
     - run ``r2``
   * - S3
     - freeing a vertex bank only after the last ray of its fourth subtriangle limited the rate to 89%
     - serious
     - a vertex slot is freed once its 16 words are read; headers stay in the table until their rays have entered
     - ``FIGURE test_rate_pct`` of run ``workload``
   * - S4
     - the core-in-reset flag asserted asynchronously into the slave's state flops
     - serious
     - the flag is synchronised at both edges; core reset at least 4 fabric cycles long
     - run ``resets`` and ``r3``; signoff ``crossings``
   * - V1
     - a planar 4 by 4 subtriangle sent along its longest edge-sharing chain: 13 of 16 rays through the centroids hit,
       since every order of the 16 has at least three steps across a vertex alone and the beat carried only an edge
     - serious
     - beats 1 to 15 carry an entry bit, the shared vertex and a second new vertex; every tile has a second
       projection and a third edge function for a triangle entered at a vertex
     - run ``r6``; ``make tile-bench``
   * - V2
     - the reference model and the testbench still read the old beat, so with random filler bits run ``workload``
       failed 942 of 1,544 records once the RTL read bit 38
     - fatal to verification
     - the model derives triangles by the new text; the testbench sends 4 by 4 orders with every exit, entry and
       shared vertex; the tile bench drives entries at a vertex
     - every bench run; ``make tile-bench``
   * - V3
     - the second projection and the third edge function switch in every tile on every cycle, though only tiles
       entered at a vertex use them, with the top's IR drop already at its limit
     - serious
     - their registers load only for a ray whose triangle is entered at a vertex
     - signoff ``power`` and ``ir`` of the routed tile (run ``rti_tile_v8_eco2``: 25.56 mW at TT, 0.63%, both pass); the
       top's ``ir`` on a routed top of this RTL (not yet run)
   * - V4
     - the argument for edge ownership assumed consistent winding, which the new naming rule can break (a triangle
       entered at a vertex with B and C swapped)
     - minor
     - ownership is shown to be unchanged when a triangle's vertices are named in the opposite order
     - interface, Arithmetic; run ``r6``
   * - V5
     - the trailing group's ``E_AB`` became redundant once every tile can form it
     - minor
     - none: it saves the third edge function's power in the tiles entered across an edge, which are most of them
     -

Also raised, with no fault shown yet: the hops that straddle the H-tree's root (tiles 3 to 4 and 11 to 12) have the most
uncommon clock path, so flat hold timing reports them first; the ``hold`` distribution must reach the far tiles within
one cycle, which flat timing checks.
