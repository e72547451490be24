rtl/common/zsc_pkg.sv
rtl/common/zsc_reset_sync.sv
rtl/common/zsc_sram_256x128.sv
rtl/common/zsc_sram_128x64.sv
rtl/bank/zsc_bank_pkg.sv
rtl/bank/zsc_bank_input_queue.sv
rtl/bank/zsc_bank_release.sv
rtl/bank/zsc_bank_wait_queue.sv
rtl/bank/zsc_bank_tag_array.sv
rtl/bank/zsc_bank_pipe_ctrl.sv
rtl/bank/zsc_bank_depth_test.sv
rtl/bank/zsc_bank_stencil_unit.sv
rtl/bank/zsc_bank_datapath.sv
rtl/bank/zsc_bank_write_buffer.sv
rtl/bank/zsc_bank_fill_writer.sv
rtl/bank/zsc_bank_fill_request.sv
rtl/bank/zsc_bank_evict_reader.sv
rtl/bank/zsc_bank_victim.sv
rtl/bank/zsc_bank_config.sv
rtl/bank/zsc_bank_events.sv
rtl/bank/zsc_bank.sv
