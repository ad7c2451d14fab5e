Top mutants: the table's below_match case
=========================================

Sign-off's mutant check on the top (``--only lock,design,bench,mutants``, two cores) left two survivors on the
RTL with the SRT dividers (record ``rti_top_divider_srt``), the same two that earlier runs had listed:

.. code-block:: text

   4,all,survived,,"rtl/rti_subtri_table.sv:250: u_table.match[13] stuck at 0 in '(match >> (i + 1)) != 16'd0', in the logic of u_table.below_match"
   15,all,survived,,"rtl/rti_leading_zeros.sv:44: u_tile[10].u_scale.u_zeros.level[6].zero stuck at 0 as the condition of ..."

Mutant 4 drops only "a match in entry 13 closes entry 0", which matters only when a ray binds in entry 13 while
entry 0 is still open and older. Entry 0 then stays open, a later ray with its tag gets an ordinary record where
the specification gives an error record with cause 1, and ``DROP_COUNT`` comes out wrong. No run reached that
state: while entry 0 holds a vertex bank only one more subtriangle can be loaded, so later entries are reached
only through subtriangles that are closed and dropped, and every way of closing them also closes entry 0 but one.
That one is a subtriangle with an older tag that arrives while a ray waits for a subtriangle still being received,
which is then cut. Run ``r2`` now builds that state for each distance 1 to 15 from a core reset and checks the
late ray's error record and ``DROP_COUNT``. The patch ``below_match_0_without_13`` in ``tests/cases/top_bench``,
which is this mutant and passed every run before, now fails ``r2`` at distance 13 (seeds 1 to 7). ``r2`` runs
9,499 cycles instead of 3,053.

Mutant 15 cannot be seen. In ``rti_barycentric_scale`` the count is 46 bits wide, so the tree has six levels and
the value is padded with eighteen ones below it. ``level[6].zero[0]`` is the AND of all 64 leaf flags, eighteen of
which are 0, so the signal is always 0 and the mutant is the design itself; a zero value still gives 46 from the
padding's top bit. A Yosys SAT check of the module at 46 bits proved stuck-at-0 equal to it and found a
counterexample for stuck-at-1 (scratch files, not kept). Sign-off's own proof gave up on it as too large, so it
stays a survivor.

.. code-block:: text

   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Every bench run passes on the unchanged RTL (rate 100.0%, latency 106 cycles). The mutant check took 1,643 s.
More mutants are marked hung than before, which counts as caught. Not run: the check with a draw other than the
check's own.
