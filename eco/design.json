{
  "top": "ccc",
  "files": [
    "build/eco/src/rtl/ccc.v",
    "build/eco/src/rtl/ccc_apb_bridge.v",
    "build/eco/src/rtl/ccc_clock_gate.v",
    "build/eco/src/rtl/ccc_clock_mux.v",
    "build/eco/src/rtl/ccc_ctx_data.v",
    "build/eco/src/rtl/ccc_ctx_tags.v",
    "build/eco/src/rtl/ccc_desc_in.v",
    "build/eco/src/rtl/ccc_events.v",
    "build/eco/src/rtl/ccc_fpdu.v",
    "build/eco/src/rtl/ccc_inflight.v",
    "build/eco/src/rtl/ccc_issue.v",
    "build/eco/src/rtl/ccc_macro_clock_gate.v",
    "build/eco/src/rtl/ccc_mbist_collar.v",
    "build/eco/src/rtl/ccc_mbist_ctrl.v",
    "build/eco/src/rtl/ccc_mem_array.v",
    "build/eco/src/rtl/ccc_miss.v",
    "build/eco/src/rtl/ccc_mode.v",
    "build/eco/src/rtl/ccc_regs.v",
    "build/eco/src/rtl/ccc_reject.v",
    "build/eco/src/rtl/ccc_reset_sync.v",
    "build/eco/src/rtl/ccc_result.v",
    "build/eco/src/rtl/ccc_secded_dec32.v",
    "build/eco/src/rtl/ccc_secded_dec64.v",
    "build/eco/src/rtl/ccc_secded_enc32.v",
    "build/eco/src/rtl/ccc_secded_enc64.v",
    "build/eco/src/rtl/ccc_sram_256x32.v",
    "build/eco/src/rtl/ccc_sram_256x64.v",
    "build/eco/src/rtl/ccc_stag.v",
    "build/eco/src/rtl/ccc_sync.v"
  ],
  "inc": [],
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
      "build/eco/src/tb/ccc_ref_model.sv",
      "build/eco/src/tb/ccc_population.sv",
      "build/eco/src/tb/ccc_axi_slave.sv",
      "build/eco/src/tb/ccc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses +seed=1",
      "+test=misses +seed=2 +fakeram_256x64_stuck=15393 +fakeram_stuck_value=1",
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
  "model": "build/eco/src/tb/ccc_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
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
