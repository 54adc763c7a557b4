{
  "top": "bootes_acs",
  "files": [
    "rtl/acs_sync.sv",
    "rtl/acs_reset_sync.sv",
    "rtl/acs_clock_gate.sv",
    "rtl/acs_clock_buf.sv",
    "rtl/acs_clkgen.sv",
    "rtl/acs_capture.sv",
    "rtl/acs_dump_ctrl.sv",
    "rtl/acs_lag.sv",
    "rtl/acs_lag_group.sv",
    "rtl/acs_secded_enc.sv",
    "rtl/acs_secded_dec.sv",
    "rtl/acs_bank_ram.sv",
    "rtl/acs_table_ram.sv",
    "rtl/acs_merge.sv",
    "rtl/acs_readout.sv",
    "rtl/acs_correct.sv",
    "rtl/acs_bridge.sv",
    "rtl/acs_regs.sv",
    "rtl/bootes_acs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bootes_acs_tb",
    "files": [
      "tb/bootes_acs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=dr5",
      "+test=dr6",
      "+test=dr7",
      "+test=dr8",
      "+test=dr9",
      "+test=apb",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acs_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "EVLA correlator chip prototype test plan"
    ]
  }
}
