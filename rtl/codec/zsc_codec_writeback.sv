module zsc_codec_writeback
  import zsc_pkg::*;
#(
  parameter int TRACKERS = 4,
  localparam int BUFFER_W = $clog2(WB_TILE_BUFFERS),
  localparam int TRACKER_W = $clog2(TRACKERS),
  localparam int COUNT_W = $clog2(TRACKERS + 1)
) (
  input  logic clk,
  input  logic reset_n,

  // writeback bus, after the pin registers
  input  logic wb_valid,
  input  logic wb_plane,
  input  logic [TILE_W-1:0] wb_tile,
  input  logic [2:0] wb_beat,
  input  logic [BEAT_W-1:0] wb_data,
  output logic wb_credit,
  output logic wb_ack,
  output logic [1:0] wb_ack_bank,

  input  logic [23:0] depth_base,
  input  logic [25:0] stencil_base,

  // classifier
  output logic [BUFFER_W-1:0] beat_buffer,
  input  logic class_valid,
  input  logic [BUFFER_W-1:0] class_buffer,
  input  logic [1:0] class_format,

  // oldest classified buffer to the write engine
  output logic serve_valid,
  output logic serve_plane,
  output logic [1:0] serve_format,
  output logic [25:0] serve_addr,
  output logic [TRACKER_W-1:0] serve_tracker,
  input  logic [1:0] serve_line,
  output logic [511:0] serve_data,
  input  logic serve_release,

  // l2 writes of each tracker
  input  logic tracker_issue,
  input  logic [TRACKER_W-1:0] tracker_issue_index,
  input  logic tracker_ack,
  input  logic [TRACKER_W-1:0] tracker_ack_index,

  // trackers
  output logic [TRACKERS-1:0] tracker_busy,
  output logic [TRACKERS-1:0] tracker_plane,
  output logic [TRACKERS-1:0][TILE_W-1:0] tracker_tile,
  output logic [TRACKERS-1:0] update_request,
  output logic [TRACKERS-1:0][1:0] update_state,
  input  logic [TRACKERS-1:0] update_done
);

  // tile buffers
  logic [BEAT_W-1:0] data_q [WB_TILE_BUFFERS][8];
  logic [WB_TILE_BUFFERS-1:0] buffer_busy_q;
  logic [WB_TILE_BUFFERS-1:0] buffer_classified_q;
  logic [1:0] buffer_format_q [WB_TILE_BUFFERS];
  logic [WB_TILE_BUFFERS-1:0] buffer_plane_q;
  logic [25:0] buffer_addr_q [WB_TILE_BUFFERS];
  logic [TRACKER_W-1:0] buffer_tracker_q [WB_TILE_BUFFERS];
  logic [BUFFER_W-1:0] alloc_q;
  logic [BUFFER_W-1:0] serve_q;
  logic [BUFFER_W-1:0] receive_q;

  // trackers
  logic [TRACKERS-1:0] classified_q;
  logic [TRACKERS-1:0] state_done_q;
  logic [TRACKERS-1:0] issued_q;
  logic [2:0] pending_q [TRACKERS];
  logic [TRACKERS-1:0] finished;

  // credits
  logic [COUNT_W-1:0] credits_out_q;
  logic [COUNT_W-1:0] owed_q;
  logic [COUNT_W-1:0] free_trackers;
  logic credit_return;

  logic first;
  logic last;
  logic free_valid;
  logic [TRACKER_W-1:0] free_index;
  logic [25:0] tile_addr;
  logic [127:0] upper_chunk;

  assign first = wb_valid && wb_beat == 3'd0;
  assign last = wb_valid && wb_beat == (wb_plane ? 3'd3 : 3'd7);
  assign beat_buffer = first ? alloc_q : receive_q;
  assign tile_addr = wb_plane ? stencil_base + 26'(wb_tile) : {depth_base + 24'(wb_tile), 2'b00};

  // the write-back credit guarantees a free buffer and a free tracker at a first beat
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (!tracker_busy[t]) begin
        free_valid = 1'b1;
        free_index = TRACKER_W'(t);
      end
    end
  end

  // beat store: a stencil beat fills a quarter of line 0
  assign upper_chunk = wb_plane ? wb_data[127:0] : wb_data[255:128];

  always_ff @(posedge clk) begin
    for (int b = 0; b < WB_TILE_BUFFERS; b++) begin
      for (int s = 0; s < 8; s++) begin
        if (wb_valid && beat_buffer == BUFFER_W'(b)) begin
          if (wb_plane == PLANE_DEPTH ? wb_beat == 3'(s) : (s == int'(wb_beat[1]) && !wb_beat[0])) begin
            data_q[b][s][127:0] <= wb_data[127:0];
          end
          if (wb_plane == PLANE_DEPTH ? wb_beat == 3'(s) : (s == int'(wb_beat[1]) && wb_beat[0])) begin
            data_q[b][s][255:128] <= upper_chunk;
          end
        end
      end
    end
  end

  assign serve_valid = buffer_busy_q[serve_q] && buffer_classified_q[serve_q];
  assign serve_plane = buffer_plane_q[serve_q];
  assign serve_format = buffer_format_q[serve_q];
  assign serve_addr = buffer_addr_q[serve_q];
  assign serve_tracker = buffer_tracker_q[serve_q];
  assign serve_data = {data_q[serve_q][{serve_line, 1'b1}], data_q[serve_q][{serve_line, 1'b0}]};

  // buffer records
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_busy_q <= '0;
      buffer_classified_q <= '0;
      alloc_q <= '0;
      serve_q <= '0;
      receive_q <= '0;
    end else begin
      if (first) begin
        buffer_busy_q[alloc_q] <= 1'b1;
        buffer_classified_q[alloc_q] <= 1'b0;
        receive_q <= alloc_q;
        alloc_q <= alloc_q == BUFFER_W'(WB_TILE_BUFFERS - 1) ? '0 : alloc_q + 1'b1;
      end
      if (class_valid) begin
        buffer_classified_q[class_buffer] <= 1'b1;
      end
      if (serve_release) begin
        buffer_busy_q[serve_q] <= 1'b0;
        serve_q <= serve_q == BUFFER_W'(WB_TILE_BUFFERS - 1) ? '0 : serve_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      buffer_plane_q[alloc_q] <= wb_plane;
      buffer_addr_q[alloc_q] <= tile_addr;
      buffer_tracker_q[alloc_q] <= free_index;
    end
    if (class_valid) begin
      buffer_format_q[class_buffer] <= class_format;
    end
  end

  // a tracker lives until its state is in the tile-state cache and every
  // l2 write of it is acknowledged; a cleared tile needs the state alone
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      finished[t] = tracker_busy[t] && classified_q[t] && state_done_q[t] && issued_q[t] && pending_q[t] == '0;
      update_request[t] = tracker_busy[t] && classified_q[t] && !state_done_q[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tracker_busy <= '0;
      classified_q <= '0;
      state_done_q <= '0;
      issued_q <= '0;
      for (int t = 0; t < TRACKERS; t++) begin
        pending_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (finished[t]) begin
          tracker_busy[t] <= 1'b0;
        end
        if (first && free_valid && free_index == TRACKER_W'(t)) begin
          tracker_busy[t] <= 1'b1;
          classified_q[t] <= 1'b0;
          state_done_q[t] <= 1'b0;
          issued_q[t] <= 1'b0;
        end
        if (class_valid && buffer_tracker_q[class_buffer] == TRACKER_W'(t)) begin
          classified_q[t] <= 1'b1;
        end
        if (update_done[t]) begin
          state_done_q[t] <= 1'b1;
        end
        if (serve_release && buffer_tracker_q[serve_q] == TRACKER_W'(t)) begin
          issued_q[t] <= 1'b1;
        end
        pending_q[t] <= pending_q[t]
                      + 3'(tracker_issue && tracker_issue_index == TRACKER_W'(t))
                      - 3'(tracker_ack && tracker_ack_index == TRACKER_W'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (first && free_index == TRACKER_W'(t)) begin
        tracker_plane[t] <= wb_plane;
        tracker_tile[t] <= wb_tile;
      end
      if (class_valid && buffer_tracker_q[class_buffer] == TRACKER_W'(t)) begin
        update_state[t] <= class_format;
      end
    end
  end

  // a freed buffer returns its credit only while a tracker is kept for every credit out
  always_comb begin
    free_trackers = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      free_trackers = free_trackers + COUNT_W'(!tracker_busy[t]);
    end
  end

  assign credit_return = owed_q != '0 && free_trackers > credits_out_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_out_q <= COUNT_W'(WB_TILE_BUFFERS);
      owed_q <= '0;
      wb_credit <= 1'b0;
      wb_ack <= 1'b0;
      wb_ack_bank <= '0;
    end else begin
      credits_out_q <= credits_out_q - COUNT_W'(first) + COUNT_W'(credit_return);
      owed_q <= owed_q + COUNT_W'(serve_release) - COUNT_W'(credit_return);
      wb_credit <= credit_return;
      wb_ack <= last;
      if (last) begin
        wb_ack_bank <= wb_tile[1:0];
      end
    end
  end

endmodule
