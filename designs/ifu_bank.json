{
  "top": "ifu_bank",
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
    "rtl/bank/ifu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifu_bank/config.mk",
    "sdc": [
      "constraints/ifu_bank/func.sdc"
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
