{
  "top": "pdr_tile",
  "files": [
    "rtl/pdr_pkg.sv",
    "rtl/pdr_clock_gate.sv",
    "rtl/pdr_tile.sv",
    "rtl/pdr_tile_ctrl.sv",
    "rtl/pdr_tile_input.sv",
    "rtl/pdr_tile_output.sv",
    "rtl/pdr_weight_gen.sv",
    "rtl/pdr_correlator.sv",
    "rtl/pdr_depth_select.sv",
    "rtl/pdr_line_smoother.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pdr_tb",
    "files": [
      "rtl/pdr_pkg.sv",
      "rtl/pdr_ahb_regs.sv",
      "rtl/pdr_bank_feeder.sv",
      "rtl/pdr_cfg_sync.sv",
      "rtl/pdr_hist_bank.sv",
      "rtl/pdr_hist_ingress.sv",
      "rtl/pdr_reset_sync.sv",
      "rtl/pdr_result_egress.sv",
      "rtl/pdr_rotator.sv",
      "rtl/pdr_sequencer.sv",
      "rtl/pdr_state_bank.sv",
      "rtl/pdr_sync2.sv",
      "rtl/pdr_top.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram7_128x64.sv",
      "tb/pdr_tb_pkg.sv",
      "tb/pdr_tb_ahb_master.sv",
      "tb/pdr_tb_ahb_monitor.sv",
      "tb/pdr_tb_hist_source.sv",
      "tb/pdr_tb_result_sink.sv",
      "tb/pdr_tb_stream_monitor.sv",
      "tb/pdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ahb +seed=5",
      "+test=malformed",
      "+test=extreme",
      "+test=apply"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pdr_tile_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_patch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
