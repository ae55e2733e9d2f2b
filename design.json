{
  "top": "dcr_bank",
  "files": [
    "rtl/dcr_sync2.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_clock_mux.sv",
    "rtl/dcr_occ.sv",
    "rtl/dcr_pclk_mux.sv",
    "rtl/dcr_test_seq.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_ram_2p.sv",
    "rtl/dcr_time_ts.sv",
    "rtl/dcr_time_core.sv",
    "rtl/dcr_queue.sv",
    "rtl/dcr_intake.sv",
    "rtl/dcr_mult_cs.sv",
    "rtl/dcr_filter_clamp_add.sv",
    "rtl/dcr_filter.sv",
    "rtl/dcr_fw_write.sv",
    "rtl/dcr_nco.sv",
    "rtl/dcr_regs.sv",
    "rtl/dcr_apb.sv",
    "rtl/dcr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "clk_ts",
      "period_ns": 1.60751,
      "target_ns": 1.60751
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_shift",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcr_bank_tb",
    "files": [
      "tb/dcr_model_pkg.sv",
      "tb/dcr_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ps/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=spacing +seed=2",
      "+test=epoch",
      "+test=holdover",
      "+test=rated",
      "+test=reset_core",
      "+test=reset_ts",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=reset_all +seed=3",
      "+test=lock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "sdc/dcr_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stamps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
