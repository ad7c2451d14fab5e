{
  "top": "rti_tile",
  "files": [
    "rtl/rti_pkg.sv",
    "rtl/rti_barycentric_scale.sv",
    "rtl/rti_best_compare.sv",
    "rtl/rti_booth_partial_products.sv",
    "rtl/rti_booth_sum.sv",
    "rtl/rti_compressor_tree.sv",
    "rtl/rti_edge_function.sv",
    "rtl/rti_edge_owner.sv",
    "rtl/rti_inside_test.sv",
    "rtl/rti_leading_zeros.sv",
    "rtl/rti_normalize.sv",
    "rtl/rti_project.sv",
    "rtl/rti_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rti_tb",
    "files": [
      "rtl/rti_divider.sv",
      "rtl/rti_launch.sv",
      "rtl/rti_loader.sv",
      "rtl/rti_output_queue.sv",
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
      "rtl/rti_top.sv",
      "rtl/rti_vtx_intake.sv",
      "model/rti_model_pkg.sv",
      "tb/rti_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile[0]",
    "plusargs": [
      "+test=workload",
      "+test=r4",
      "+test=r8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rti_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rti_tile/config.mk",
    "sdc": [
      "constraints/rti_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}