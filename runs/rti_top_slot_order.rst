Top: vertex slots alternate between the banks
=============================================

Without a head start for the decoder the workload ran at 57% of the target rate. The eight vertex slots were taken
in circular order with slots 0 to 3 in ``u_vbank0`` and 4 to 7 in ``u_vbank1``, so four subtriangles in a row went
to one bank. When rays follow right behind their subtriangle's beats, the next subtriangle was written into the
bank that the loader was reading, and since a read wins, the vertex intake waited 16 cycles at each load.

Slot s now lives in bank s mod 2, at words 16 (s / 2) onward (``rti_vtx_intake`` and ``rti_loader``, four lines
each). Consecutive subtriangles are in different banks, so the decoder writes one while the loader reads the one
before it.

.. code-block:: text

   make bench BENCH_RUNS=workload, then Vrti_tb +test=workload +head_start=0
   before: FIGURE test_rate_pct 57.1 (head_start=0)
   after:  FIGURE test_rate_pct 97.0 (head_start=0)
           rate window: rays offered and not taken 24 cycles, not offered 0; beats offered and not taken 24
           FIGURE test_rate_pct 100.0, FIGURE latency_cycles 105 (head_start=200, the bench's workload)

Every other bench run (r1 to r5, r8, resets, bus, errors) passes on the new RTL.

The remaining 3% was traced with a monitor in a copy of the testbench (not committed): once every 33 cycles the
loader's read of a subtriangle's last word meets the write of beat 0 two subtriangles on, in the same bank, and the
beat waits a cycle; the intake's two-entry queue then drops ``vtx_ready`` for a cycle.

.. code-block:: text

   PROBE 65 write blocked slot 2 loader slot 0
   PROBE 66 vtx not ready: room 1 count 2 blocked 0 head_valid 1 slot 2 loader active 1 slot 1
   PROBE 98 write blocked slot 4 loader slot 2

A third entry in the intake's queue was tried in the same copy. It absorbed the first wait only; the loader keeps
its phase, the wait comes back every 33 cycles and the rate stayed at 97.0%, so that change was not kept.

Not run on this RTL yet: synthesis, the flow, ``signoff run`` (coverage, mutants, equivalence) and the four-state
check. The routed top of run ``rti_top_v5`` and its ECO predate this change.
