{
  "top": "ccc",
  "files": [
    "rtl/ccc.v",
    "rtl/ccc_apb_bridge.v",
    "rtl/ccc_clock_gate.v",
    "rtl/ccc_clock_mux.v",
    "rtl/ccc_ctx_data.v",
    "rtl/ccc_ctx_tags.v",
    "rtl/ccc_desc_in.v",
    "rtl/ccc_events.v",
    "rtl/ccc_fpdu.v",
    "rtl/ccc_inflight.v",
    "rtl/ccc_issue.v",
    "rtl/ccc_macro_clock_gate.v",
    "rtl/ccc_mbist_collar.v",
    "rtl/ccc_mbist_ctrl.v",
    "rtl/ccc_mem_array.v",
    "rtl/ccc_miss.v",
    "rtl/ccc_mode.v",
    "rtl/ccc_regs.v",
    "rtl/ccc_reject.v",
    "rtl/ccc_reset_sync.v",
    "rtl/ccc_result.v",
    "rtl/ccc_secded_dec32.v",
    "rtl/ccc_secded_dec64.v",
    "rtl/ccc_secded_enc32.v",
    "rtl/ccc_secded_enc64.v",
    "rtl/ccc_sram_256x128.v",
    "rtl/ccc_sram_256x32.v",
    "rtl/ccc_sram_256x64.v",
    "rtl/ccc_stag.v",
    "rtl/ccc_sync.v"
  ],
  "inc": [],
  "defines": [
    "CCC_CTX_DATA_BITS=128"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccc_tb",
    "files": [
      "tb/ccc_ref_model.sv",
      "tb/ccc_population.sv",
      "tb/ccc_axi_slave.sv",
      "tb/ccc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CCC_CTX_DATA_BITS=128"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses +seed=1",
      "+test=misses +seed=2 +fakeram_256x128_stuck=30817 +fakeram_256x64_stuck=15393 +fakeram_stuck_value=1",
      "+test=stag +seed=1",
      "+test=ecc +seed=1 +fakeram7_256x32_stuck=3975",
      "+test=ecc_sweep +seed=1",
      "+test=resets +seed=1",
      "+test=flush +seed=1",
      "+test=flush +seed=2",
      "+test=mbist +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +fakeram7_256x32_stuck=7685"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ccc_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ccc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
