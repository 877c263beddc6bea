{
  "top": "fennel_lfe",
  "files": [
    "rtl/fp_pkg.sv",
    "rtl/cg_cell.sv",
    "rtl/unit_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_handshake.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_divsqrt.sv",
    "rtl/rcp_log.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/rf_32x46.sv",
    "rtl/win_buf.sv",
    "rtl/psf_gated_reg.sv",
    "rtl/psf_factor.sv",
    "rtl/psf_pixel.sv",
    "rtl/psf_eval.sv",
    "rtl/acc_lane.sv",
    "rtl/solver_readout.sv",
    "rtl/solver_sequencer.sv",
    "rtl/solver.sv",
    "rtl/fit_seq.sv",
    "rtl/res_out.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/fennel_lfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fennel_lfe_tb",
    "files": [
      "tb/tb_axis_checker.sv",
      "tb/tb_case_store.sv",
      "tb/tb_result_sink.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_stream_source.sv",
      "tb/fennel_lfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=core_reset",
      "+test=solver_reset",
      "+test=ring_reset",
      "+test=config",
      "+test=malformed",
      "+test=backpressure +seed=1",
      "+test=numeric",
      "+test=crossing",
      "+test=write_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fennel_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_iteration_cycles_three_emitters",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
