{
  "top": "caracara_duc",
  "files": [
    "rtl/duc_tables_pkg.sv",
    "rtl/duc_antenna.sv",
    "rtl/duc_antenna_ring_node.sv",
    "rtl/duc_block_writer.sv",
    "rtl/duc_carrier_chain.sv",
    "rtl/duc_decoder.sv",
    "rtl/duc_halfband.sv",
    "rtl/duc_nco.sv",
    "rtl/duc_mixer.sv",
    "rtl/duc_gain.sv",
    "rtl/duc_output_stage.sv",
    "rtl/duc_format_hold.sv",
    "rtl/duc_period_counter.sv",
    "rtl/duc_word_fetch.sv",
    "rtl/duc_ring_port.sv",
    "rtl/duc_sync_bit.sv",
    "rtl/duc_clock_gate.sv",
    "rtl/duc_sram_carrier.sv",
    "rtl/caracara_duc.sv",
    "rtl/duc_frame_receiver.sv",
    "rtl/duc_event_crossing.sv",
    "rtl/duc_gray_crossing.sv",
    "rtl/duc_slot_table.sv",
    "rtl/duc_word_sync.sv",
    "rtl/duc_scheduler.sv",
    "rtl/duc_reader.sv",
    "rtl/duc_top_ring_node.sv",
    "rtl/duc_reset_sync.sv",
    "rtl/duc_sram_frame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_fh",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caracara_duc_tb",
    "files": [
      "tb/caracara_duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=startstop",
      "+test=reset_dsp",
      "+test=reset_fh",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=ring",
      "+test=wrap",
      "+test=realign",
      "+test=realign_early",
      "+test=format_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/duc_model.py",
  "macros": [
    "duc_antenna",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/caracara_duc.mk",
    "sdc": [
      "constraints/caracara_duc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
