{
  "top": "ifu_top",
  "files": [
    "rtl/common/ifu_pkg.sv",
    "rtl/common/ifu_clock_gate.sv",
    "rtl/common/ifu_clock_mux.sv",
    "rtl/common/ifu_rf_32x46.sv",
    "rtl/common/ifu_sram_256x128.sv",
    "rtl/common/ifu_sync2.sv",
    "rtl/bank/bank_data.sv",
    "rtl/bank/bank_fill.sv",
    "rtl/bank/bank_mbist.sv",
    "rtl/bank/bank_reqq.sv",
    "rtl/bank/bank_slice.sv",
    "rtl/bank/ifu_bank.sv",
    "rtl/top/ifu_split.sv",
    "rtl/top/ifu_fill.sv",
    "rtl/top/ifu_winq.sv",
    "rtl/top/ifu_retbuf.sv",
    "rtl/top/ifu_slot_merge.sv",
    "rtl/top/ifu_east.sv",
    "rtl/top/ifu_reasm.sv",
    "rtl/top/ifu_bist_ctl.sv",
    "rtl/top/ifu_csr.sv",
    "rtl/top/ifu_clk_rst.sv",
    "rtl/top/ifu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tst_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ifu_tb",
    "files": [
      "sim/models/sram_fault_pkg.sv",
      "sim/models/fakeram_256x128.sv",
      "sim/models/fakeregfile_32x46.sv",
      "tb/ifu_ref_pkg.sv",
      "tb/ifu_stim_pkg.sv",
      "tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=offsets",
      "+test=fill_order",
      "+test=reset",
      "+test=axi",
      "+test=bist",
      "+test=bist_fault",
      "+test=parity",
      "+test=idle",
      "+test=partial"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ifu_ref_pkg.sv",
  "macros": [
    "ifu_bank",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifu_top/config.mk",
    "sdc": [
      "constraints/ifu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
