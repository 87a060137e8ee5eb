{
  "top": "rxp_top",
  "files": [
    "rtl/rxp_clock_gate.sv",
    "rtl/rxp_sync.sv",
    "rtl/rxp_reset_sync.sv",
    "rtl/rxp_sram_256x64.sv",
    "rtl/rxp_sram_256x128.sv",
    "rtl/rxp_sram_256x256.sv",
    "rtl/rxp_lane.sv",
    "rtl/rxp_lane_bank.sv",
    "rtl/rxp_lane_context.sv",
    "rtl/rxp_lane_fifo.sv",
    "rtl/rxp_lane_gated_reg.sv",
    "rtl/rxp_lane_payload_store.sv",
    "rtl/rxp_lane_staging.sv",
    "rtl/rxp_lane_state.sv",
    "rtl/rxp_apb.sv",
    "rtl/rxp_cdc_cmd.sv",
    "rtl/rxp_completion.sv",
    "rtl/rxp_core_regs.sv",
    "rtl/rxp_counters.sv",
    "rtl/rxp_ctl_mux.sv",
    "rtl/rxp_merge.sv",
    "rtl/rxp_out_skid.sv",
    "rtl/rxp_parser.sv",
    "rtl/rxp_reset_view.sv",
    "rtl/rxp_station.sv",
    "rtl/rxp_tick.sv",
    "rtl/rxp_wheel.sv",
    "rtl/rxp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxp_tb",
    "files": [
      "tb/rxp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=7",
      "+test=reset_crossing",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "rxp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxp_top/config.mk",
    "sdc": [
      "constraints/rxp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
