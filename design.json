{
  "top": "lodestar",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_forward.v",
    "rtl/scan_out_mux.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/async_fifo.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_1p_64x64.v",
    "rtl/sram_1p_256x32.v",
    "rtl/trib_rx.v",
    "rtl/trib_tx.v",
    "rtl/line_rx.v",
    "rtl/line_tx.v",
    "rtl/crc8_byte.v",
    "rtl/crc8_packet.v",
    "rtl/overhead_check.v",
    "rtl/framer_monitor.v",
    "rtl/store_writer.v",
    "rtl/justification.v",
    "rtl/positioner.v",
    "rtl/deframer.v",
    "rtl/pacer.v",
    "rtl/config_port.v",
    "rtl/error_counters.v",
    "rtl/state_init.v",
    "rtl/jtag_tap.v",
    "rtl/mbist.v",
    "rtl/mbist_engine.v",
    "rtl/lodestar_core.v",
    "rtl/lodestar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "lrx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "trib_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lodestar_tb",
    "files": [
      "model/lodestar_model.sv",
      "tb/lodestar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=overhead",
      "+test=packets",
      "+test=config",
      "+test=reset_core",
      "+test=reset_line",
      "+test=reset_trib",
      "+test=underrun",
      "+test=overflow",
      "+test=jtag",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lodestar_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lodestar/setup.tcl",
    "sdc": [
      "constraints/lodestar_func.sdc"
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
