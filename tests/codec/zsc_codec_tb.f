rtl/common/zsc_pkg.sv
rtl/common/zsc_reset_sync.sv
rtl/common/zsc_sram_64x256.sv
rtl/common/zsc_sram_64x28.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram7_64x28.sv
rtl/codec/zsc_codec_arbiter.sv
rtl/codec/zsc_codec_fill_queue.sv
rtl/codec/zsc_codec_config.sv
rtl/codec/zsc_codec_fill_control.sv
rtl/codec/zsc_codec_tile_state.sv
rtl/codec/zsc_codec_l2_read.sv
rtl/codec/zsc_codec_staging.sv
rtl/codec/zsc_codec_expander.sv
rtl/codec/zsc_codec_writeback.sv
rtl/codec/zsc_codec_classifier.sv
rtl/codec/zsc_codec_l2_write.sv
rtl/codec/zsc_codec.sv
tests/codec/zsc_codec_tb.sv
