{
  "top": "lsc",
  "files": [
    "rtl/common/lsc_pkg.sv",
    "rtl/common/lsc_icg.sv",
    "rtl/common/lsc_rst_sync.sv",
    "rtl/common/lsc_tap_compare.sv",
    "rtl/common/lsc_crc32_64.sv",
    "rtl/common/lsc_csquare.sv",
    "rtl/common/lsc_rf128x64.sv",
    "rtl/common/lsc_ram256x64.sv",
    "rtl/rck/rck_energy.sv",
    "rtl/rck/rck_faults.sv",
    "rtl/rck/rck_fetch.sv",
    "rtl/rck/rck_frame.sv",
    "rtl/rck/rck_parseval_acc.sv",
    "rtl/rck/rck_parseval_cmp.sv",
    "rtl/rck/rck_parseval_sum.sv",
    "rtl/rck/rck_status.sv",
    "rtl/rck/rck.sv",
    "rtl/dck/dck_energy.sv",
    "rtl/dck/dck_frame.sv",
    "rtl/dck/dck_log.sv",
    "rtl/dck/dck_ready.sv",
    "rtl/dck/dck_status.sv",
    "rtl/dck/dck.sv",
    "rtl/lsc/lsc_chirp_count.sv",
    "rtl/lsc/lsc_deadline.sv",
    "rtl/lsc/lsc_faults.sv",
    "rtl/lsc/lsc_fetch.sv",
    "rtl/lsc/lsc_passthru.sv",
    "rtl/lsc/lsc_readback.sv",
    "rtl/lsc/lsc_regs.sv",
    "rtl/lsc/lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsc_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=chirps",
      "+test=parseval",
      "+test=cube",
      "+test=deadline",
      "+test=mismatch",
      "+test=inject",
      "+test=axi",
      "+test=passthru",
      "+test=resets",
      "+test=minreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rck",
    "dck"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsc/config.mk",
    "sdc": [
      "constraints/lsc_func.sdc"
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
