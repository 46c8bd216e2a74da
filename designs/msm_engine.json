{
  "top": "msm_engine",
  "files": [
    "rtl/msm_sram_256x64.sv",
    "rtl/msm_clock_gate.sv",
    "rtl/msm_bank.sv",
    "rtl/msm_booth_rows.sv",
    "rtl/msm_csa_tree.sv",
    "rtl/msm_fir_lane.sv",
    "rtl/msm_coef_store.sv",
    "rtl/msm_weight_acc.sv",
    "rtl/msm_stage_ring.sv",
    "rtl/msm_y_window.sv",
    "rtl/msm_word_asm.sv",
    "rtl/msm_turn_port.sv",
    "rtl/msm_ring_ctrl.sv",
    "rtl/msm_strip_ctrl.sv",
    "rtl/msm_turn_ctrl.sv",
    "rtl/msm_pass_ctrl.sv",
    "rtl/msm_slice.sv",
    "rtl/msm_edge_detect.sv",
    "rtl/msm_pulse_stretch.sv",
    "rtl/msm_reset_pipe.sv",
    "rtl/msm_fifo.sv",
    "rtl/msm_axil_regs.sv",
    "rtl/msm_level_store.sv",
    "rtl/msm_sequencer.sv",
    "rtl/msm_stream_in.sv",
    "rtl/msm_stream_out.sv",
    "rtl/msm_xbar.sv",
    "rtl/msm_slice_port.sv",
    "rtl/msm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "axil_clk",
      "period_ns": 1.3334,
      "target_ns": 1.3334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "msm_engine_tb",
    "files": [
      "tb/msm_tb_pkg.sv",
      "tb/msm_tb_tests_pkg.sv",
      "tb/msm_axil_monitor.sv",
      "tb/msm_axis_monitor.sv",
      "tb/msm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=vectors",
      "+test=saturation",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=registers",
      "+test=start_window",
      "+test=sweep +seed=1",
      "+test=sweep +seed=2",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msm_model.py",
  "macros": [
    "fakeram_256x64",
    "msm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msm_engine/config.mk",
    "sdc": [
      "constraints/msm_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_term_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
