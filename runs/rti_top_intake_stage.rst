Top: the ray port behind a register stage, and registered record events
======================================================================

The timing of the top's clock-tree stage in run ``rti_top_v6`` (trial v6k, SS, placement estimates) left 54
endpoints short of setup after repair. The top's registers are clocked about 940 ps after the clock port, and
sign-off's 5% derates apply to that whole latency on input paths, so some 93 ps of each input's budget goes to
them (run ``rti_top_v6``). Most of the misses started at ports with logic behind them:

- 38 paths from ``ray_data[255:240]`` through the ray intake's candidate tag mux and the table's 16 comparators
  into ``u_table/tag_equal_q`` (-93 ps);
- 4 from ``hit_ready`` into the register slave's event register ``u_regs/u_core/count_event_q[1]`` (-74 ps);
- a few from ``ray_valid`` and ``vtx_valid`` into the ready registers (-2 to -10 ps).

Routed v5's worst setup at sign-off was also a port path, ``ray_valid`` into ``u_ray_intake/count_q`` (-152 ps).

Fix
---

``ray_valid`` and ``ray_data`` now go only to a one-entry port stage in ``rti_ray_intake``, which moves into the
two-entry queue whenever the queue has a free entry. The head's next tag comes from the queue's second entry or
the stage. ``ray_ready`` no longer sees ``ray_valid``: it counts a ray as taken whenever it is high, and is set
when stage, queue and ``ray_ready`` hold at most two rays, or three in a cycle in which the head leaves. The port
stays ready at one ray a cycle, and a ray that waits can have two rays behind it instead of one. Latency grows by
the stage's cycle.

``rti_result`` registers its sent-record events before they leave it, so ``hit_ready`` reaches only the output
queue and those registers. Every counter event now passes two registers and counts two cycles after it.

The testbench's run ``r2`` allowed one ray behind a waiting ray and was changed to allow two and hold the third.
A new case in ``r2`` sends rays at one a cycle into a ray whose subtriangle comes 150 cycles later, and checks
that the rays up to it are taken back to back and at most two behind it before the subtriangle is resident.
Two bad inputs show it fail (``tests/cases/top_bench/ray_ready_one_over.patch`` and ``ray_ready_one_under.patch``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - before
     - after
   * - ``FIGURE test_rate_pct``, ``make bench`` run ``workload``
     - 100.0
     - 100.0
   * - the same with ``+head_start=0``
     - 97.0
     - 97.0
   * - ``FIGURE latency_cycles``
     - 105
     - 106
   * - coverage, lines and branches (``--only design,bench,coverage``)
     - 100% and 100% (run ``rti_top_v5_eco``)
     - 100% of 1,063 and 100% of 405
   * - mutants (``--only mutants``)
     - 27 of 30, 20 of 20 in control
     - 27 of 30, 20 of 20 in control

Every bench run passes on both changes, and ``make check-xprop`` passes. The mutant run took 26 minutes on two
cores; a first try was stopped by the kernel for memory while a detailed route shared the machine, and was run
again once it had ended. Its three survivors are in the table's ``below_match``, the distance divider and a
tile's leading-zero count, none in the changed logic; a mutant of the new ``error_sent_q`` is caught by run
``errors``.

Not run on this RTL: synthesis, the flow and any timing, so the paths above are not yet measured again. The
``vtx_valid`` paths into the vertex intake's ready register are not changed.
