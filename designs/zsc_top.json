{
  "top": "zsc_top",
  "files": [
    "rtl/common/zsc_pkg.sv",
    "rtl/bank/zsc_bank_pkg.sv",
    "rtl/common/zsc_clock_gate.sv",
    "rtl/common/zsc_reset_sync.sv",
    "rtl/common/zsc_sram_128x64.sv",
    "rtl/common/zsc_sram_256x128.sv",
    "rtl/common/zsc_sram_64x256.sv",
    "rtl/common/zsc_sram_64x28.sv",
    "rtl/common/zsc_sync.sv",
    "rtl/bank/zsc_bank.sv",
    "rtl/bank/zsc_bank_config.sv",
    "rtl/bank/zsc_bank_datapath.sv",
    "rtl/bank/zsc_bank_depth_test.sv",
    "rtl/bank/zsc_bank_events.sv",
    "rtl/bank/zsc_bank_evict_reader.sv",
    "rtl/bank/zsc_bank_fill_request.sv",
    "rtl/bank/zsc_bank_fill_writer.sv",
    "rtl/bank/zsc_bank_input_queue.sv",
    "rtl/bank/zsc_bank_pipe_ctrl.sv",
    "rtl/bank/zsc_bank_release.sv",
    "rtl/bank/zsc_bank_stencil_unit.sv",
    "rtl/bank/zsc_bank_tag_array.sv",
    "rtl/bank/zsc_bank_victim.sv",
    "rtl/bank/zsc_bank_wait_queue.sv",
    "rtl/bank/zsc_bank_write_buffer.sv",
    "rtl/codec/zsc_codec.sv",
    "rtl/codec/zsc_codec_arbiter.sv",
    "rtl/codec/zsc_codec_classifier.sv",
    "rtl/codec/zsc_codec_config.sv",
    "rtl/codec/zsc_codec_expander.sv",
    "rtl/codec/zsc_codec_fill_control.sv",
    "rtl/codec/zsc_codec_fill_queue.sv",
    "rtl/codec/zsc_codec_l2_read.sv",
    "rtl/codec/zsc_codec_l2_write.sv",
    "rtl/codec/zsc_codec_staging.sv",
    "rtl/codec/zsc_codec_tile_state.sv",
    "rtl/codec/zsc_codec_writeback.sv",
    "rtl/top/zsc_ahb_slave.sv",
    "rtl/top/zsc_crossbar.sv",
    "rtl/top/zsc_fill_bus.sv",
    "rtl/top/zsc_fill_request_arbiter.sv",
    "rtl/top/zsc_pipe_input.sv",
    "rtl/top/zsc_reg_bridge.sv",
    "rtl/top/zsc_regfile.sv",
    "rtl/top/zsc_release_term.sv",
    "rtl/top/zsc_return_path.sv",
    "rtl/top/zsc_scoreboard.sv",
    "rtl/top/zsc_slot_usage.sv",
    "rtl/top/zsc_stage.sv",
    "rtl/top/zsc_top.sv",
    "rtl/top/zsc_writeback_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hreset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zsc_tb",
    "files": [
      "tb/zsc_tb_pkg.sv",
      "tb/zsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=evictions,parity_room",
      "+test=formats,stencil_slot_reserve,failed_depth",
      "+test=wait_queue,fill_slot_present,command_acks",
      "+test=credits,starved_flush",
      "+test=overtake",
      "+test=window",
      "+test=sharing,run_limit",
      "+test=commands,command_stream,drain_writeback",
      "+test=registers",
      "+test=core_reset,cut_read",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/zsc_ref_model.svh",
  "macros": [
    "zsc_bank",
    "zsc_codec",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/zsc_top.func.sdc"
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
