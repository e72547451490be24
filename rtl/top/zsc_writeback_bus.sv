module zsc_writeback_bus
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_pin_n,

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

  // west group register, banks 0 and 1
  logic west_valid_q;
  logic west_bank_q;
  logic west_plane_q;
  logic [BTILE_W-1:0] west_tile_q;
  logic [2:0] west_beat_q;
  logic [BEAT_W-1:0] west_data_q;

  // east group register, banks 2 and 3
  logic east_valid_q;
  logic east_bank_q;
  logic east_plane_q;
  logic [BTILE_W-1:0] east_tile_q;
  logic [2:0] east_beat_q;
  logic [BEAT_W-1:0] east_data_q;

  // bus register
  logic valid_q;
  logic [1:0] bank_q;
  logic plane_q;
  logic [BTILE_W-1:0] tile_q;
  logic [2:0] beat_q;
  logic [BEAT_W-1:0] data_q;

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
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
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
      west_valid_q <= bank_valid[0] | bank_valid[1];
      east_valid_q <= bank_valid[2] | bank_valid[3];
      valid_q <= west_valid_q | east_valid_q;
    end
  end

  // only the granted bank sends beats, so each select takes whichever side is valid
  always_ff @(posedge clk) begin
    west_bank_q <= bank_valid[1];
    west_plane_q <= bank_valid[1] ? bank_plane[1] : bank_plane[0];
    west_tile_q <= bank_valid[1] ? bank_tile[1] : bank_tile[0];
    west_beat_q <= bank_valid[1] ? bank_beat[1] : bank_beat[0];
    west_data_q <= bank_valid[1] ? bank_data[1] : bank_data[0];
  end

  // banks 2 and 3 are selected into a register of their own east of the codec, so that
  // one writeback bus crosses the codec instead of both banks' buses
  always_ff @(posedge clk) begin
    east_bank_q <= bank_valid[3];
    east_plane_q <= bank_valid[3] ? bank_plane[3] : bank_plane[2];
    east_tile_q <= bank_valid[3] ? bank_tile[3] : bank_tile[2];
    east_beat_q <= bank_valid[3] ? bank_beat[3] : bank_beat[2];
    east_data_q <= bank_valid[3] ? bank_data[3] : bank_data[2];
  end

  always_ff @(posedge clk) begin
    bank_q <= east_valid_q ? {1'b1, east_bank_q} : {1'b0, west_bank_q};
    plane_q <= east_valid_q ? east_plane_q : west_plane_q;
    tile_q <= east_valid_q ? east_tile_q : west_tile_q;
    beat_q <= east_valid_q ? east_beat_q : west_beat_q;
    data_q <= east_valid_q ? east_data_q : west_data_q;
  end

  // no two banks' beats meet in a select
  // checked only once the reset pin has held the design, since gate-level runs start at random
  always_ff @(posedge clk) begin
    if (rst_n && reset_pin_n) begin
      assert ($onehot0(bank_valid));
      assert (!(west_valid_q && east_valid_q));
    end
  end

  assign bank_grant = grant_q;
  assign bank_ack = ack_q;

endmodule
