{
  "top": "ccp_channel",
  "files": [
    "rtl/ccp_adc_port.sv",
    "rtl/ccp_channel.sv",
    "rtl/ccp_channel_settings.sv",
    "rtl/ccp_clock_gate.sv",
    "rtl/ccp_cluster_finder.sv",
    "rtl/ccp_marker.sv",
    "rtl/ccp_marker_record.sv",
    "rtl/ccp_multiplier.sv",
    "rtl/ccp_pass.sv",
    "rtl/ccp_reader.sv",
    "rtl/ccp_record_fifo.sv",
    "rtl/ccp_release.sv",
    "rtl/ccp_reset_sync.sv",
    "rtl/ccp_ring_writer.sv",
    "rtl/ccp_smoother.sv",
    "rtl/ccp_sram_1p_256x64.sv",
    "rtl/ccp_sram_2p_256x32.sv",
    "rtl/ccp_sync.sv",
    "rtl/ccp_timestamp.sv",
    "rtl/ccp_toggle_receiver.sv",
    "rtl/ccp_trigger.sv",
    "rtl/ccp_workbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    },
    {
      "port": "adc_dclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccp_channel_tb",
    "files": [
      "tb/ccp_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=pileup",
      "+test=ringfull",
      "+test=stall_end",
      "+test=adc_reset",
      "+test=event_reset",
      "+test=core_reset",
      "+test=tsreset",
      "+test=deadtime",
      "+test=settings",
      "+test=slow_adc +adc_period_ns=24"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ccp_channel/config.mk",
    "sdc": [
      "constraints/ccp_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
