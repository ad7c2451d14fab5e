Top: register names through synthesis
=====================================

Run ``rti_top_rtl_names`` puts the top's synthesized netlist through sign-off's ``rtl`` check alone, with and
without ``read_slang --no-implicit-memories``, to find why routed v2 failed it (506 of 12,892 registers, run
``rti_top_v2_signoff``).

Both netlists are ORFS synthesis of the top at commit ``3cabb7f``'s RTL, ``1_synth.odb`` with its
``1_2_yosys.v``: the one of run ``rti_top_v2`` (build/rti_top), and one made in a scratch work folder with
``SYNTH_SLANG_ARGS = --no-implicit-memories`` (run ``rti_top_v3``'s finding). Each was named in a copy of
``signoff/rti_top.toml`` kept outside the repository, whose ``[files]`` ``synth`` and ``odb`` alone differ, and
run with ``signoff run COPY --only rtl -j 2`` (folders ``build/signoff/exp_rtl_base`` and
``build/signoff/exp_rtl_nomem``):

.. code-block:: text

   run v2's synthesis:
   FAIL  rtl          5 of 6 items passed, 268 s
           fail registers: 488 of 12895 registers' next states differ from the RTL: u_table.pending_zero_q[1],
                u_table.slot_grid_x_q[1][0], ...
           note: 386 registers of the RTL have no partner: u_regs.u_core.status_q[4], ...
           note: 275 registers of the final netlist have no partner: u_launch.u_loader._1543_, ...

   with --no-implicit-memories:
   PASS  rtl          6 of 6 items passed, 126 s
           note: compared only with scan_en = 0

Without the option, read_slang makes memories of the unpacked register arrays (``ray_info`` in the result stage,
``slot_grid_x_q``, ``pending_q`` and ``tag_q`` in the subtriangle table, and others), and synthesis names their
flops as memory words, two RTL words to one; their neighbours' next states then differ too, as they read
registers that have no partner. With the option, every register keeps its RTL name, and the synthesized netlist
has 107,038 cells against 107,027 (``synth_stat.txt``).

The top's synthesis now takes the option (``flow/rti_top/config.mk``). This is a synthesis setting, not an RTL
change. No routed top has been built with it: the top's databases are still those of run ``rti_top_v2``, and the
``rtl`` row in ``signoff/pending`` stays open until a whole sign-off run on a rebuilt top. The tile's ``rtl``
check passes without the option (run ``rti_tile_v5_eco``).
