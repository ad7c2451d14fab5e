{
  "top": "rti_top",
  "files": [
    "rtl/rti_pkg.sv",
    "rtl/rti_barycentric_scale.sv",
    "rtl/rti_best_compare.sv",
    "rtl/rti_booth_partial_products.sv",
    "rtl/rti_booth_sum.sv",
    "rtl/rti_compressor_tree.sv",
    "rtl/rti_divider.sv",
    "rtl/rti_edge_function.sv",
    "rtl/rti_edge_owner.sv",
    "rtl/rti_inside_test.sv",
    "rtl/rti_launch.sv",
    "rtl/rti_leading_zeros.sv",
    "rtl/rti_loader.sv",
    "rtl/rti_normalize.sv",
    "rtl/rti_output_queue.sv",
    "rtl/rti_project.sv",
    "rtl/rti_ray_bank.sv",
    "rtl/rti_ray_convert.sv",
    "rtl/rti_ray_intake.sv",
    "rtl/rti_regs.sv",
    "rtl/rti_regs_core.sv",
    "rtl/rti_reset_sync.sv",
    "rtl/rti_result.sv",
    "rtl/rti_sram.sv",
    "rtl/rti_subtri_table.sv",
    "rtl/rti_sync.sv",
    "rtl/rti_tile.sv",
    "rtl/rti_top.sv",
    "rtl/rti_vtx_intake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rti_tb",
    "files": [
      "model/rti_model_pkg.sv",
      "tb/rti_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=r4",
      "+test=r5",
      "+test=r6",
      "+test=r7",
      "+test=r8",
      "+test=resets +verilator+rand+reset+2",
      "+test=bus",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rti_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "rti_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rti_top/config.mk",
    "sdc": [
      "constraints/rti_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_test_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}