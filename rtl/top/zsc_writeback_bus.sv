module zsc_writeback_bus
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // banks
  input  logic [BANKS-1:0] bank_req,
  output logic [BANKS-1:0] bank_grant,
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0] bank_plane,
  input  logic [BANKS-1:0][BTILE_W-1:0] bank_tile,
  input  logic [BANKS-1:0][2:0] bank_beat,
  input  logic [BANKS-1:0][BEAT_W-1:0] bank_data,
  output logic [BANKS-1:0] bank_ack,

  // codec
  output logic codec_valid,
  output logic codec_plane,
  output logic [TILE_W-1:0] codec_tile,
  output logic [2:0] codec_beat,
  output logic [BEAT_W-1:0] codec_data,
  input  logic codec_credit,
  input  logic codec_ack,
  input  logic [1:0] codec_ack_bank
);

  localparam int CREDIT_W = $clog2(WB_TILE_BUFFERS + 1);

  logic [BANKS-1:0] req_q;
  logic [BANKS-1:0] grant_q;
  logic [BANKS-1:0] ack_q;
  logic credit_in_q;
  logic [CREDIT_W-1:0] credits_q;
  logic busy_q;
  logic [1:0] next_q;

  logic found;
  logic [1:0] chosen;
  logic [1:0] candidate;
  logic grant;
  logic last_beat;

  // bus register
  logic valid_q;
  logic [1:0] bank_q;
  logic plane_q;
  logic [BTILE_W-1:0] tile_q;
  logic [2:0] beat_q;
  logic [BEAT_W-1:0] data_q;
  logic [1:0] sender;
  logic sender_plane;
  logic [BTILE_W-1:0] sender_tile;
  logic [2:0] sender_beat;
  logic [BEAT_W-1:0] sender_data;

  // grant one bank at a time while the codec has a free tile buffer
  always_comb begin
    found = 1'b0;
    chosen = next_q;
    for (int i = 0; i < BANKS; i++) begin
      candidate = next_q + 2'(i);
      if (!found && req_q[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
    grant = found & ~busy_q & ((credits_q != '0) | credit_in_q);
  end

  // Only the granted bank sends beats, so the bus takes whichever bank is valid.
  always_comb begin
    sender = 2'd0;
    for (int b = 1; b < BANKS; b++) begin
      if (bank_valid[b]) begin
        sender = 2'(b);
      end
    end
    sender_plane = bank_plane[sender];
    sender_tile = bank_tile[sender];
    sender_beat = bank_beat[sender];
    sender_data = bank_data[sender];
  end

  assign codec_valid = valid_q;
  assign codec_plane = plane_q;
  assign codec_tile = {tile_q, bank_q};
  assign codec_beat = beat_q;
  assign codec_data = data_q;

  // the bus frees after the last beat of the granted tile
  assign last_beat = codec_valid & (codec_beat == (codec_plane == PLANE_STENCIL ? 3'(STENCIL_BEATS - 1) : 3'(DEPTH_BEATS - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
      grant_q <= '0;
      ack_q <= '0;
      credit_in_q <= 1'b0;
      credits_q <= CREDIT_W'(WB_TILE_BUFFERS);
      busy_q <= 1'b0;
      next_q <= 2'd0;
      valid_q <= 1'b0;
    end else begin
      req_q <= bank_req;
      credit_in_q <= codec_credit;
      credits_q <= credits_q + CREDIT_W'(credit_in_q) - CREDIT_W'(grant);
      for (int b = 0; b < BANKS; b++) begin
        grant_q[b] <= grant && (chosen == 2'(b));
        ack_q[b] <= codec_ack && (codec_ack_bank == 2'(b));
      end
      if (grant) begin
        busy_q <= 1'b1;
        next_q <= chosen + 2'd1;
      end else if (last_beat) begin
        busy_q <= 1'b0;
      end
      valid_q <= |bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= sender;
    plane_q <= sender_plane;
    tile_q <= sender_tile;
    beat_q <= sender_beat;
    data_q <= sender_data;
  end

  assign bank_grant = grant_q;
  assign bank_ack = ack_q;

endmodule
