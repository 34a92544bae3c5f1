{
  "top": "msl_top",
  "files": [
    "rtl/msl_clock_gate.v",
    "rtl/msl_fold_hash.v",
    "rtl/msl_cuckoo_hash.v",
    "rtl/msl_sync.v",
    "rtl/msl_sram_256x128.v",
    "rtl/msl_sram_256x64.v",
    "rtl/msl_sram_256x256.v",
    "rtl/msl_sram_2048x39.v",
    "rtl/msl_fold_way.v",
    "rtl/msl_fold_stash.v",
    "rtl/msl_fold_table.v",
    "rtl/msl_cuckoo_way.v",
    "rtl/msl_cuckoo_stash.v",
    "rtl/msl_cuckoo_table.v",
    "rtl/msl_lane_clear.v",
    "rtl/msl_lane_result.v",
    "rtl/msl_lane.v",
    "rtl/msl_engine_count.v",
    "rtl/msl_engine_stash.v",
    "rtl/msl_engine_fold.v",
    "rtl/msl_engine_cuckoo.v",
    "rtl/msl_engine_search.v",
    "rtl/msl_engine_write.v",
    "rtl/msl_engine_control.v",
    "rtl/msl_engine.v",
    "rtl/msl_reg_front.v",
    "rtl/msl_reg_file.v",
    "rtl/msl_reg_core.v",
    "rtl/msl_reset.v",
    "rtl/msl_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msl_tb",
    "files": [
      "tb/msl_tb_pkg.sv",
      "tb/msl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 41,
    "plusargs": [
      "+test=workload",
      "+test=cases +case=basic,zero_address,duplicates,ids_zero",
      "+test=cases +case=fold_fill,cuckoo_fill,moves",
      "+test=cases +case=stash_fill,paths",
      "+test=directed",
      "+test=resets",
      "+test=xcheck",
      "+test=cut_fetch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/msl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "msl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/msl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
