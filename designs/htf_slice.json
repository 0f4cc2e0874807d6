{
  "top": "htf_slice",
  "files": [
    "rtl/htf_pkg.sv",
    "rtl/htf_clock_gate.sv",
    "rtl/htf_column_ram.sv",
    "rtl/htf_vote.sv",
    "rtl/htf_scan.sv",
    "rtl/htf_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "htf_tb",
    "files": [
      "rtl/htf_sync.sv",
      "rtl/htf_reset_sync.sv",
      "rtl/htf_stub_in.sv",
      "rtl/htf_precompute.sv",
      "rtl/htf_vote_station.sv",
      "rtl/htf_cand_station.sv",
      "rtl/htf_list_merge.sv",
      "rtl/htf_merge.sv",
      "rtl/htf_sram_256x64.sv",
      "rtl/htf_stub_buffer.sv",
      "rtl/htf_readback.sv",
      "rtl/htf_track_out.sv",
      "rtl/htf_apb.sv",
      "rtl/htf_regs.sv",
      "rtl/htf_top.sv",
      "tb/htf_model.sv",
      "tb/htf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.tcl", "sdc": ["constraints/htf_slice_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
