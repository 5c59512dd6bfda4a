{
  "top": "ccp_top",
  "files": [
    "rtl/ccp_adc_port.sv",
    "rtl/ccp_arbiter.sv",
    "rtl/ccp_axi_slave.sv",
    "rtl/ccp_channel.sv",
    "rtl/ccp_channel_settings.sv",
    "rtl/ccp_clock_div2.sv",
    "rtl/ccp_clock_gate.sv",
    "rtl/ccp_clock_mux.sv",
    "rtl/ccp_cluster_finder.sv",
    "rtl/ccp_counters.sv",
    "rtl/ccp_ctl_bridge.sv",
    "rtl/ccp_drift.sv",
    "rtl/ccp_marker.sv",
    "rtl/ccp_marker_record.sv",
    "rtl/ccp_multiplier.sv",
    "rtl/ccp_packer.sv",
    "rtl/ccp_pass.sv",
    "rtl/ccp_rdo_read.sv",
    "rtl/ccp_rdo_write.sv",
    "rtl/ccp_reader.sv",
    "rtl/ccp_record_fifo.sv",
    "rtl/ccp_regfile.sv",
    "rtl/ccp_relay.sv",
    "rtl/ccp_release.sv",
    "rtl/ccp_reset_sync.sv",
    "rtl/ccp_ring_writer.sv",
    "rtl/ccp_smoother.sv",
    "rtl/ccp_sram_1p_256x16.sv",
    "rtl/ccp_sram_1p_256x64.sv",
    "rtl/ccp_sram_2p_256x16.sv",
    "rtl/ccp_sram_2p_256x32.sv",
    "rtl/ccp_sync.sv",
    "rtl/ccp_timestamp.sv",
    "rtl/ccp_toggle_receiver.sv",
    "rtl/ccp_top.sv",
    "rtl/ccp_trigger.sv",
    "rtl/ccp_ts_reset.sv",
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
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccp_top_tb",
    "files": [
      "tb/ccp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=stop_idle",
      "+test=core_reset",
      "+test=link_reset",
      "+test=adc_reset",
      "+test=ts_reset",
      "+test=backpressure",
      "+test=relay_hold",
      "+test=workload +adc_period_ns=24",
      "+test=rdo_full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ccp_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ccp_top/config.mk",
    "sdc": [
      "constraints/ccp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
