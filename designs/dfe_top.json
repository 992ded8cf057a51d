{
  "top": "dfe_top",
  "files": [
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_sram_256x128.sv",
    "rtl/dfe_sram_256x32.sv",
    "rtl/dfe_sram_64x21.sv",
    "rtl/dfe_sram_64x28.sv",
    "rtl/dfe_label_index.sv",
    "rtl/dfe_label_resolver.sv",
    "rtl/dfe_mac_hash.sv",
    "rtl/dfe_mac_resolver.sv",
    "rtl/dfe_digest_modulo.sv",
    "rtl/dfe_alias_selector.sv",
    "rtl/dfe_segment_filter.sv",
    "rtl/dfe_result_formatter.sv",
    "rtl/dfe_lane_table_port.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_core_reset.sv",
    "rtl/dfe_reg_port.sv",
    "rtl/dfe_reg_block.sv",
    "rtl/dfe_table_command.sv",
    "rtl/dfe_row_stage.sv",
    "rtl/dfe_credit_counter.sv",
    "rtl/dfe_west_stage.sv",
    "rtl/dfe_east_stage.sv",
    "rtl/dfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dfe_tb",
    "files": ["tb/dfe_tb.sv"],
    "plusargs": [
      "+test=case +case=basic +seed=1",
      "+test=case +case=filters +seed=2",
      "+test=case +case=mac +seed=3",
      "+test=case +case=alias +seed=4",
      "+test=segments +seed=5",
      "+test=credits +seed=6",
      "+test=writes +seed=7",
      "+test=reads +seed=8",
      "+test=core_reset +seed=9",
      "+test=reg_reset +seed=10",
      "+test=workload +seed=11",
      "+test=write_reset +seed=12"
    ],
    "data": ["tests/cases"],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/dfe_model.py",
  "macros": ["dfe_lane", "fakeram_256x128", "fakeram7_256x32", "fakeram7_64x21", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_top/config.mk",
    "sdc": ["flow/dfe_top/dfe_top_func.sdc"]
  },
  "goal": {"figure": "bench_lookups_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
