module zsc_codec_classifier
  import zsc_pkg::*;
#(
  localparam int BUFFER_W = $clog2(WB_TILE_BUFFERS)
) (
  input  logic clk,
  input  logic reset_n,

  // beat at the pin registers
  input  logic wb_valid,
  input  logic wb_plane,
  input  logic [2:0] wb_beat,
  input  logic [BEAT_W-1:0] wb_data,
  input  logic [BUFFER_W-1:0] beat_buffer,

  input  logic [31:0] depth_clear,
  input  logic [7:0] stencil_clear,

  // result at the last beat
  output logic class_valid,
  output logic [BUFFER_W-1:0] class_buffer,
  output logic [1:0] class_format
);

  logic first;
  logic last;
  logic [31:0] depth_clear_q;
  logic [7:0] stencil_clear_q;
  logic [31:0] depth_reference;
  logic [7:0] stencil_reference;
  logic [31:0] row0 [4];
  logic [31:0] row1 [4];
  logic clear_match;

  logic s2_valid_q;
  logic s2_first_q;
  logic s2_last_q;
  logic s2_plane_q;
  logic [2:0] s2_beat_q;
  logic [BUFFER_W-1:0] s2_buffer_q;
  logic s2_clear_q;
  logic [31:0] s2_across_q [6];
  logic [31:0] s2_down_q [4];
  logic [31:0] s2_base_q;

  logic [31:0] anchor_q;
  logic [31:0] slope_x_q;
  logic [31:0] slope_y_q;
  logic [31:0] reference_x;
  logic [31:0] reference_y;
  logic slopes_match;
  logic [31:0] expected;

  logic s3_valid_q;
  logic s3_first_q;
  logic s3_last_q;
  logic s3_plane_q;
  logic [BUFFER_W-1:0] s3_buffer_q;
  logic s3_clear_q;
  logic s3_slopes_q;
  logic [31:0] s3_base_q;
  logic [31:0] s3_expected_q;

  logic tile_clear_q;
  logic tile_plane_q;
  logic tile_clear;
  logic tile_plane;

  assign first = wb_beat == 3'd0;
  assign last = wb_beat == (wb_plane ? 3'd3 : 3'd7);

  // clear values as they stood at the first beat
  assign depth_reference = first ? depth_clear : depth_clear_q;
  assign stencil_reference = first ? stencil_clear : stencil_clear_q;

  always_ff @(posedge clk) begin
    if (wb_valid && first) begin
      depth_clear_q <= depth_clear;
      stencil_clear_q <= stencil_clear;
    end
  end

  // stage 1: pixel rows of the beat, neighbour differences and clear match
  always_comb begin
    row0[0] = wb_data[31:0];
    row0[1] = wb_data[63:32];
    row0[2] = wb_data[159:128];
    row0[3] = wb_data[191:160];
    row1[0] = wb_data[95:64];
    row1[1] = wb_data[127:96];
    row1[2] = wb_data[223:192];
    row1[3] = wb_data[255:224];
  end

  always_comb begin
    clear_match = 1'b1;
    if (wb_plane == PLANE_DEPTH) begin
      for (int j = 0; j < 8; j++) begin
        if (wb_data[32 * j +: 32] != depth_reference) begin
          clear_match = 1'b0;
        end
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (wb_data[8 * k +: 8] != stencil_reference) begin
          clear_match = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first_q <= first;
    s2_last_q <= last;
    s2_plane_q <= wb_plane;
    s2_beat_q <= wb_beat;
    s2_buffer_q <= beat_buffer;
    s2_clear_q <= clear_match;
    for (int k = 0; k < 3; k++) begin
      s2_across_q[k] <= row0[k + 1] - row0[k];
      s2_across_q[k + 3] <= row1[k + 1] - row1[k];
    end
    for (int k = 0; k < 4; k++) begin
      s2_down_q[k] <= row1[k] - row0[k];
    end
    s2_base_q <= row0[0];
  end

  // stage 2: slopes against the first beat's, expected corner of the beat
  assign reference_x = s2_first_q ? s2_across_q[0] : slope_x_q;
  assign reference_y = s2_first_q ? s2_down_q[0] : slope_y_q;

  always_comb begin
    slopes_match = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (s2_across_q[k] != reference_x) begin
        slopes_match = 1'b0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (s2_down_q[k] != reference_y) begin
        slopes_match = 1'b0;
      end
    end
  end

  // beat b starts at pixel (4*b[1], 4*b[2] + 2*b[0])
  assign expected = anchor_q
                  + (s2_beat_q[1] ? {slope_x_q[29:0], 2'b00} : 32'd0)
                  + (s2_beat_q[2] ? {slope_y_q[29:0], 2'b00} : 32'd0)
                  + (s2_beat_q[0] ? {slope_y_q[30:0], 1'b0} : 32'd0);

  always_ff @(posedge clk) begin
    if (s2_valid_q && s2_first_q) begin
      anchor_q <= s2_base_q;
      slope_x_q <= s2_across_q[0];
      slope_y_q <= s2_down_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_first_q <= s2_first_q;
    s3_last_q <= s2_last_q;
    s3_plane_q <= s2_plane_q;
    s3_buffer_q <= s2_buffer_q;
    s3_clear_q <= s2_clear_q;
    s3_slopes_q <= slopes_match;
    s3_base_q <= s2_base_q;
    s3_expected_q <= expected;
  end

  // stage 3: corner check and tile result
  assign tile_clear = (s3_first_q || tile_clear_q) && s3_clear_q;
  assign tile_plane = (s3_first_q || tile_plane_q) && s3_slopes_q
                   && (s3_first_q || s3_base_q == s3_expected_q) && s3_plane_q == PLANE_DEPTH;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_clear_q <= 1'b0;
      tile_plane_q <= 1'b0;
    end else if (s3_valid_q) begin
      tile_clear_q <= tile_clear;
      tile_plane_q <= tile_plane;
    end
  end

  assign class_valid = s3_valid_q && s3_last_q;
  assign class_buffer = s3_buffer_q;
  assign class_format = tile_clear ? STATE_CLEARED : (tile_plane ? STATE_PLANE : STATE_RAW);

endmodule
