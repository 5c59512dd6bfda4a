{
  "top": "ccp_top",
  "files": [
    "build/eco1/rtl/ccp_adc_port.sv",
    "build/eco1/rtl/ccp_arbiter.sv",
    "build/eco1/rtl/ccp_axi_slave.sv",
    "build/eco1/rtl/ccp_channel.sv",
    "build/eco1/rtl/ccp_channel_settings.sv",
    "build/eco1/rtl/ccp_clock_div2.sv",
    "build/eco1/rtl/ccp_clock_gate.sv",
    "build/eco1/rtl/ccp_clock_mux.sv",
    "build/eco1/rtl/ccp_cluster_finder.sv",
    "build/eco1/rtl/ccp_counters.sv",
    "build/eco1/rtl/ccp_ctl_bridge.sv",
    "build/eco1/rtl/ccp_drift.sv",
    "build/eco1/rtl/ccp_marker.sv",
    "build/eco1/rtl/ccp_marker_record.sv",
    "build/eco1/rtl/ccp_multiplier.sv",
    "build/eco1/rtl/ccp_packer.sv",
    "build/eco1/rtl/ccp_pass.sv",
    "build/eco1/rtl/ccp_rdo_read.sv",
    "build/eco1/rtl/ccp_rdo_write.sv",
    "build/eco1/rtl/ccp_reader.sv",
    "build/eco1/rtl/ccp_record_fifo.sv",
    "build/eco1/rtl/ccp_regfile.sv",
    "build/eco1/rtl/ccp_relay.sv",
    "build/eco1/rtl/ccp_release.sv",
    "build/eco1/rtl/ccp_reset_sync.sv",
    "build/eco1/rtl/ccp_ring_writer.sv",
    "build/eco1/rtl/ccp_smoother.sv",
    "build/eco1/rtl/ccp_sram_1p_256x16.sv",
    "build/eco1/rtl/ccp_sram_1p_256x64.sv",
    "build/eco1/rtl/ccp_sram_2p_256x16.sv",
    "build/eco1/rtl/ccp_sram_2p_256x32.sv",
    "build/eco1/rtl/ccp_sync.sv",
    "build/eco1/rtl/ccp_timestamp.sv",
    "build/eco1/rtl/ccp_toggle_receiver.sv",
    "build/eco1/rtl/ccp_top.sv",
    "build/eco1/rtl/ccp_trigger.sv",
    "build/eco1/rtl/ccp_ts_reset.sv",
    "build/eco1/rtl/ccp_workbuf.sv"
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
      "build/eco1/tb/ccp_top_tb.sv"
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
