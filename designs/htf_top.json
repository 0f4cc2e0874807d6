{
  "top": "htf_top",
  "files": [
    "rtl/htf_pkg.sv",
    "rtl/htf_clock_gate.sv",
    "rtl/htf_sync.sv",
    "rtl/htf_reset_sync.sv",
    "rtl/htf_stub_in.sv",
    "rtl/htf_precompute.sv",
    "rtl/htf_vote_station.sv",
    "rtl/htf_cand_station.sv",
    "rtl/htf_column_ram.sv",
    "rtl/htf_vote.sv",
    "rtl/htf_scan.sv",
    "rtl/htf_slice.sv",
    "rtl/htf_list_merge.sv",
    "rtl/htf_merge.sv",
    "rtl/htf_sram_256x64.sv",
    "rtl/htf_stub_buffer.sv",
    "rtl/htf_carry_save.sv",
    "rtl/htf_readback.sv",
    "rtl/htf_track_out.sv",
    "rtl/htf_apb.sv",
    "rtl/htf_regs.sv",
    "rtl/htf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "htf_tb",
    "files": ["tb/htf_model.sv", "tb/htf_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=packed",
      "+test=breach",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=overflow",
      "+test=dense +seed=1",
      "+test=dense +seed=2 +test_mode=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/htf_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "htf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/htf_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
