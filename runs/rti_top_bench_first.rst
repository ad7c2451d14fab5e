Top: first testbench runs on the whole RTL
==========================================

The first ``signoff run --only bench`` on the full design (16 tiles, every unit in) passed 12 of 14 items. The
workload measured the target latency but only 57.1% of the target rate.

.. code-block:: text

   FAIL  bench        12 of 14 items passed, 180 s
           fail run/test=r2: BENCH FAIL r2: 3 errors, after: ERROR 458652 ns: r2: a ray was taken 2 cycles after a waiting one
           fail run/test=resets: BENCH FAIL resets: 1 errors, after: resets core sweep: 16 reads ended with ERROR, 8 with OKAY
   figures: bench_test_rate_pct=57.1 bench_latency_cycles=105

Three causes were found:

- The rate. The workload let rays follow right behind their subtriangle's beats. The next subtriangle was then
  written into the vertex bank that the loader was reading, and the vertex intake waited 16 cycles at every load.
  The workload now gives the decoder a head start of 200 cycles, which is the condition under which the
  specification states the full rate, and reads 100%. Without the head start the rate is still 57%, which stays open.
- Run ``r2``. The ray intake has a two-entry queue, so it can take one more ray while the ray at its head starts to
  wait. The testbench expected ``ray_ready`` to fall at once. The interface note now states the extra ray, and the
  testbench follows it.
- Run ``resets``. A write cut by a fabric reset wrote ``0000beef`` to ``WAIT_LIMIT``: the slave took the write data
  late in the data phase, after the reset master had already changed ``ahb_hwdata`` and before the synchronised reset
  reached the slave. The slave now takes the write data in the first cycle of the data phase.

The four-state check then showed ``hit_valid`` unknown at core cycles 41 and 42 after a reset of the minimum
length: the result stage left reset two cycles before tile 15 cleared its output flops. The result stage now stays in
reset until tile 15's ``reset_out`` falls.

.. list-table::
   :header-rows: 1

   * - run
     - bench items
     - test rate
     - latency (cycles)
     - four-state check
   * - first
     - 12 of 14
     - 57.1%
     - 105
     - not run
   * - after the fixes
     - 14 of 14
     - 100%
     - 105
     - pass

Mutants were then run for the first time (``signoff run --only mutants``, 17 minutes on four cores): 25 of 30 caught
over all modules, against a bar of 85%, and 19 of 20 in control logic. The five survivors over all modules are listed
in ``signoff/pending`` and need better tests.
