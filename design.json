{
  "top": "orlop_iecc",
  "files": [
    "rtl/orlop_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_check_data.sv",
    "rtl/sram_check_tag.sv",
    "rtl/sram_merge_data.sv",
    "rtl/regfile_64x64.sv",
    "rtl/axi_front.sv",
    "rtl/write_path.sv",
    "rtl/lookup_pipe.sv",
    "rtl/check_cache.sv",
    "rtl/check_maint.sv",
    "rtl/line_tracker.sv",
    "rtl/merge_buffer.sv",
    "rtl/cmd_issue.sv",
    "rtl/read_return.sv",
    "rtl/return_stage.sv",
    "rtl/write_resp.sv",
    "rtl/cfg_regs.sv",
    "rtl/orlop_iecc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "orlop_iecc_tb",
    "files": ["tb/orlop_tb_pkg.sv", "tb/orlop_iecc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/hsiao_vectors.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=stream",
      "+test=zero",
      "+test=hazards",
      "+test=cases",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2 +rt=40"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/orlop_ref.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
