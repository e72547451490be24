{
  "top": "zsc_top",
  "files": [
    "build/eco2/rtl/common/zsc_pkg.sv",
    "build/eco2/rtl/bank/zsc_bank_pkg.sv",
    "build/eco2/rtl/common/zsc_clock_gate.sv",
    "build/eco2/rtl/common/zsc_reset_sync.sv",
    "build/eco2/rtl/common/zsc_sram_128x64.sv",
    "build/eco2/rtl/common/zsc_sram_256x128.sv",
    "build/eco2/rtl/common/zsc_sram_64x256.sv",
    "build/eco2/rtl/common/zsc_sram_64x28.sv",
    "build/eco2/rtl/common/zsc_sync.sv",
    "build/eco2/rtl/bank/zsc_bank.sv",
    "build/eco2/rtl/bank/zsc_bank_config.sv",
    "build/eco2/rtl/bank/zsc_bank_datapath.sv",
    "build/eco2/rtl/bank/zsc_bank_depth_test.sv",
    "build/eco2/rtl/bank/zsc_bank_events.sv",
    "build/eco2/rtl/bank/zsc_bank_evict_reader.sv",
    "build/eco2/rtl/bank/zsc_bank_fill_request.sv",
    "build/eco2/rtl/bank/zsc_bank_fill_writer.sv",
    "build/eco2/rtl/bank/zsc_bank_input_queue.sv",
    "build/eco2/rtl/bank/zsc_bank_pipe_ctrl.sv",
    "build/eco2/rtl/bank/zsc_bank_release.sv",
    "build/eco2/rtl/bank/zsc_bank_stencil_unit.sv",
    "build/eco2/rtl/bank/zsc_bank_tag_array.sv",
    "build/eco2/rtl/bank/zsc_bank_victim.sv",
    "build/eco2/rtl/bank/zsc_bank_wait_queue.sv",
    "build/eco2/rtl/bank/zsc_bank_write_buffer.sv",
    "build/eco2/rtl/codec/zsc_codec.sv",
    "build/eco2/rtl/codec/zsc_codec_arbiter.sv",
    "build/eco2/rtl/codec/zsc_codec_classifier.sv",
    "build/eco2/rtl/codec/zsc_codec_config.sv",
    "build/eco2/rtl/codec/zsc_codec_expander.sv",
    "build/eco2/rtl/codec/zsc_codec_fill_control.sv",
    "build/eco2/rtl/codec/zsc_codec_fill_queue.sv",
    "build/eco2/rtl/codec/zsc_codec_l2_read.sv",
    "build/eco2/rtl/codec/zsc_codec_l2_write.sv",
    "build/eco2/rtl/codec/zsc_codec_staging.sv",
    "build/eco2/rtl/codec/zsc_codec_tile_state.sv",
    "build/eco2/rtl/codec/zsc_codec_writeback.sv",
    "build/eco2/rtl/top/zsc_ahb_slave.sv",
    "build/eco2/rtl/top/zsc_crossbar.sv",
    "build/eco2/rtl/top/zsc_fill_bus.sv",
    "build/eco2/rtl/top/zsc_fill_request_arbiter.sv",
    "build/eco2/rtl/top/zsc_pipe_input.sv",
    "build/eco2/rtl/top/zsc_reg_bridge.sv",
    "build/eco2/rtl/top/zsc_regfile.sv",
    "build/eco2/rtl/top/zsc_release_term.sv",
    "build/eco2/rtl/top/zsc_return_path.sv",
    "build/eco2/rtl/top/zsc_scoreboard.sv",
    "build/eco2/rtl/top/zsc_slot_usage.sv",
    "build/eco2/rtl/top/zsc_stage.sv",
    "build/eco2/rtl/top/zsc_top.sv",
    "build/eco2/rtl/top/zsc_writeback_bus.sv"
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
      "build/eco2/tb/zsc_tb_pkg.sv",
      "build/eco2/tb/zsc_tb.sv"
    ],
    "inc": [
      "build/eco2/tb"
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
  "model": "build/eco2/tb/zsc_ref_model.svh",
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
