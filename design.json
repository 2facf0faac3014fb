{
  "top": "rawang_rpc",
  "files": [
    "rtl/rawang_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/point_input.sv",
    "rtl/point_context.sv",
    "rtl/monomial_generator.sv",
    "rtl/evaluator.sv",
    "rtl/mac_lane.sv",
    "rtl/coeff_memory.sv",
    "rtl/ratio_divider.sv",
    "rtl/terrain_lookup.sv",
    "rtl/tile_memory.sv",
    "rtl/tile_loader.sv",
    "rtl/grid_map.sv",
    "rtl/result_output.sv",
    "rtl/config_slave.sv",
    "rtl/config_registers.sv",
    "rtl/rawang_rpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rawang_tb",
    "files": [
      "tb/rpc_model.sv",
      "tb/rpc_stimulus.sv",
      "tb/rawang_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=tileswap",
      "+test=setswitch",
      "+test=coefaccess",
      "+test=corereset",
      "+test=cfgreset",
      "+test=malformed",
      "+test=slverr",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rpc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}