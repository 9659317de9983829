{
  "top": "dck",
  "files": [
    "rtl/common/lsc_pkg.sv",
    "rtl/common/lsc_icg.sv",
    "rtl/common/lsc_tap_compare.sv",
    "rtl/common/lsc_crc32_64.sv",
    "rtl/common/lsc_csquare.sv",
    "rtl/common/lsc_ram256x64.sv",
    "rtl/dck/dck_energy.sv",
    "rtl/dck/dck_frame.sv",
    "rtl/dck/dck_log.sv",
    "rtl/dck/dck_ready.sv",
    "rtl/dck/dck_status.sv",
    "rtl/dck/dck.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsc_tb",
    "files": [
      "rtl/common/lsc_rst_sync.sv",
      "rtl/common/lsc_rf128x64.sv",
      "rtl/rck/rck_energy.sv",
      "rtl/rck/rck_faults.sv",
      "rtl/rck/rck_fetch.sv",
      "rtl/rck/rck_frame.sv",
      "rtl/rck/rck_parseval_acc.sv",
      "rtl/rck/rck_parseval_cmp.sv",
      "rtl/rck/rck_parseval_sum.sv",
      "rtl/rck/rck_status.sv",
      "rtl/rck/rck.sv",
      "rtl/lsc/lsc_chirp_count.sv",
      "rtl/lsc/lsc_deadline.sv",
      "rtl/lsc/lsc_faults.sv",
      "rtl/lsc/lsc_fetch.sv",
      "rtl/lsc/lsc_passthru.sv",
      "rtl/lsc/lsc_readback.sv",
      "rtl/lsc/lsc_regs.sv",
      "rtl/lsc/lsc.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_dck",
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dck/config.mk",
    "sdc": [
      "constraints/dck_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
