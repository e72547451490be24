module zsc_bank_fill_writer
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // beat from the pin register
  input  logic beat_valid,
  input  logic beat_plane,
  input  logic [SLOT_W-1:0] beat_slot,
  input  logic [2:0] beat_index,
  input  logic [BEAT_W-1:0] beat_data,

  // planes whose srams the fill takes in the next cycle
  output logic [1:0] fill_next,

  // sram writes, one word in each sram of the plane
  output logic depth_fill,
  output logic [DEPTH_ADDR_W-1:0] depth_fill_addr,
  output logic [1:0][DEPTH_WORD_W-1:0] depth_fill_data,
  output logic stencil_fill,
  output logic [STENCIL_ADDR_W-1:0] stencil_fill_addr,
  output logic [1:0][STENCIL_WORD_W-1:0] stencil_fill_data,

  // last beat written
  output logic done,
  output logic done_plane,
  output logic [SLOT_W-1:0] done_slot,

  // present message
  output logic sb_present_valid,
  output logic sb_present_plane,
  output logic [SLOT_W-1:0] sb_present_slot
);

  logic write_valid;
  logic write_plane;
  logic [SLOT_W-1:0] write_slot;
  logic [2:0] write_index;
  logic [BEAT_W-1:0] write_data;
  logic present_valid;
  logic present_plane;
  logic [SLOT_W-1:0] present_slot;

  assign fill_next[PLANE_DEPTH] = beat_valid && beat_plane == PLANE_DEPTH;
  assign fill_next[PLANE_STENCIL] = beat_valid && beat_plane == PLANE_STENCIL;

  // write stage, one cycle after the pin register so that stage T sees it coming
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_plane <= 1'b0;
      write_slot <= '0;
      write_index <= '0;
    end else begin
      write_valid <= beat_valid;
      if (beat_valid) begin
        write_plane <= beat_plane;
        write_slot <= beat_slot;
        write_index <= beat_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      write_data <= beat_data;
    end
  end

  // depth beat b holds quads 2b (even sram) and 2b+1 (odd sram)
  assign depth_fill = write_valid && write_plane == PLANE_DEPTH;
  assign depth_fill_addr = {write_slot, write_index[2], write_index[0], write_index[1]};
  assign depth_fill_data[0] = write_data[127:0];
  assign depth_fill_data[1] = write_data[255:128];

  // stencil beat b holds quads 4b to 4b+3, one word in each sram
  assign stencil_fill = write_valid && write_plane == PLANE_STENCIL;
  assign stencil_fill_addr = {write_slot, write_index[1], write_index[0]};
  assign stencil_fill_data[0] = {write_data[95:64], write_data[31:0]};
  assign stencil_fill_data[1] = {write_data[127:96], write_data[63:32]};

  assign done = write_valid && (write_plane == PLANE_STENCIL ? write_index == 3'(STENCIL_BEATS - 1)
                                                              : write_index == 3'(DEPTH_BEATS - 1));
  assign done_plane = write_plane;
  assign done_slot = write_slot;

  // the present message leaves one cycle after the slot turns present, so a
  // park message from a lookup that found it missing always goes first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present_valid <= 1'b0;
      present_plane <= 1'b0;
      present_slot <= '0;
      sb_present_valid <= 1'b0;
      sb_present_plane <= 1'b0;
      sb_present_slot <= '0;
    end else begin
      present_valid <= done;
      sb_present_valid <= present_valid;
      if (done) begin
        present_plane <= write_plane;
        present_slot <= write_slot;
      end
      if (present_valid) begin
        sb_present_plane <= present_plane;
        sb_present_slot <= present_slot;
      end
    end
  end

endmodule
