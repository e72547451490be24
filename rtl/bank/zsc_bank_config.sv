module zsc_bank_config
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // configuration write from the pin register
  input  logic write_valid,
  input  logic [9:0] write_addr,
  input  logic [27:0] write_data,

  // no marked slot, no eviction in flight, every writeback acknowledged
  input  logic settled,

  output draw_t [3:0] draw,
  output logic mark_all,
  output logic mark_drop,
  output logic cfg_busy
);

  logic draw_write;
  logic [1:0] draw_slot;
  logic [1:0] draw_field;
  logic command;

  // draw-state slot s at word addresses 0x10 + 4s + 0, 1 and 2
  assign draw_write = write_valid && write_addr[9:4] == REG_DRAW_BASE[9:4];
  assign draw_slot = write_addr[3:2];
  assign draw_field = write_addr[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draw <= '0;
    end else if (draw_write) begin
      case (draw_field)
        2'd0: begin
          draw[draw_slot].stencil_enable <= write_data[4];
          draw[draw_slot].depth_write <= write_data[3];
          draw[draw_slot].depth_func <= write_data[2:0];
        end
        2'd1: draw[draw_slot].front <= face_t'(write_data[27:0]);
        2'd2: draw[draw_slot].back <= face_t'(write_data[27:0]);
        default: ;
      endcase
    end
  end

  // flush writes back dirty tiles; invalidate alone drops them
  assign command = write_valid && write_addr == REG_CONTROL && (|write_data[1:0]);
  assign mark_all = command;
  assign mark_drop = write_data[1] && !write_data[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= command || (cfg_busy && !settled);
    end
  end

endmodule
