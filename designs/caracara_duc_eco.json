{
  "top": "caracara_duc",
  "files": [
    "build/eco/src/rtl/duc_tables_pkg.sv",
    "build/eco/src/rtl/duc_antenna.sv",
    "build/eco/src/rtl/duc_antenna_ring_node.sv",
    "build/eco/src/rtl/duc_block_writer.sv",
    "build/eco/src/rtl/duc_carrier_chain.sv",
    "build/eco/src/rtl/duc_decoder.sv",
    "build/eco/src/rtl/duc_halfband.sv",
    "build/eco/src/rtl/duc_nco.sv",
    "build/eco/src/rtl/duc_mixer.sv",
    "build/eco/src/rtl/duc_gain.sv",
    "build/eco/src/rtl/duc_output_stage.sv",
    "build/eco/src/rtl/duc_format_hold.sv",
    "build/eco/src/rtl/duc_period_counter.sv",
    "build/eco/src/rtl/duc_word_fetch.sv",
    "build/eco/src/rtl/duc_ring_port.sv",
    "build/eco/src/rtl/duc_sync_bit.sv",
    "build/eco/src/rtl/duc_clock_gate.sv",
    "build/eco/src/rtl/duc_sram_carrier.sv",
    "build/eco/src/rtl/caracara_duc.sv",
    "build/eco/src/rtl/duc_frame_receiver.sv",
    "build/eco/src/rtl/duc_event_crossing.sv",
    "build/eco/src/rtl/duc_gray_crossing.sv",
    "build/eco/src/rtl/duc_slot_table.sv",
    "build/eco/src/rtl/duc_scheduler.sv",
    "build/eco/src/rtl/duc_reader.sv",
    "build/eco/src/rtl/duc_top_ring_node.sv",
    "build/eco/src/rtl/duc_reset_sync.sv",
    "build/eco/src/rtl/duc_sram_frame.sv"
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
      "build/eco/src/tb/caracara_duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames +cases=build/eco/src/tests/cases",
      "+test=startstop +cases=build/eco/src/tests/cases",
      "+test=reset_dsp +cases=build/eco/src/tests/cases",
      "+test=reset_fh +cases=build/eco/src/tests/cases",
      "+test=reset_ring +cases=build/eco/src/tests/cases",
      "+test=reset_min +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=wrap +cases=build/eco/src/tests/cases",
      "+test=realign +cases=build/eco/src/tests/cases",
      "+test=realign_early +cases=build/eco/src/tests/cases",
      "+test=format_all +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/duc_model.py",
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
