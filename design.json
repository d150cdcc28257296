{
  "top": "aiu",
  "files": [
    "rtl/aiu.sv",
    "rtl/aiu_attribute_buffer.sv",
    "rtl/aiu_back.sv",
    "rtl/aiu_barycentric.sv",
    "rtl/aiu_booth_rows.sv",
    "rtl/aiu_carry_save_tree.sv",
    "rtl/aiu_clock_gate.sv",
    "rtl/aiu_core_control.sv",
    "rtl/aiu_derivative.sv",
    "rtl/aiu_edge_product.sv",
    "rtl/aiu_edge_setup.sv",
    "rtl/aiu_fetch.sv",
    "rtl/aiu_fp_add.sv",
    "rtl/aiu_fp_mul.sv",
    "rtl/aiu_fp_recip.sv",
    "rtl/aiu_front.sv",
    "rtl/aiu_gather.sv",
    "rtl/aiu_increment.sv",
    "rtl/aiu_index_cache.sv",
    "rtl/aiu_int_to_fp.sv",
    "rtl/aiu_issue_queue.sv",
    "rtl/aiu_lane.sv",
    "rtl/aiu_leading_zeros.sv",
    "rtl/aiu_lod.sv",
    "rtl/aiu_operand_store.sv",
    "rtl/aiu_output_stage.sv",
    "rtl/aiu_quad_walker.sv",
    "rtl/aiu_register_block.sv",
    "rtl/aiu_reorder_buffer.sv",
    "rtl/aiu_reset_sync.sv",
    "rtl/aiu_result_store.sv",
    "rtl/aiu_sequencer.sv",
    "rtl/aiu_sram_256x64.sv",
    "rtl/aiu_sram_64x256.sv",
    "rtl/aiu_sync.sv",
    "rtl/aiu_tile_store.sv",
    "rtl/aiu_vertex_reader.sv",
    "rtl/aiu_vertex_tags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aiu_tb",
    "files": [
      "tb/aiu_tb_pkg.sv",
      "tb/aiu_tb.sv",
      "tb/aiu_tb_memory.sv",
      "tb/aiu_tb_output_checker.sv",
      "tb/aiu_tb_port_monitor.sv",
      "tb/aiu_tb_rasterizer.sv",
      "tb/aiu_tb_register_port.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fills",
      "+test=lanes",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=config",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=invalidate",
      "+test=registers",
      "+test=index_refill,config_in_tile,config_in_gather"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aiu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/aiu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
