module zsc_fill_request_arbiter
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // requests from the banks
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0] bank_plane,
  input  logic [BANKS-1:0][BTILE_W-1:0] bank_tile,
  input  logic [BANKS-1:0][SLOT_W-1:0] bank_slot,
  output logic [BANKS-1:0] bank_credit,

  // requests to the codec
  output logic codec_valid,
  output logic codec_plane,
  output logic [TILE_W-1:0] codec_tile,
  output logic [SLOT_W-1:0] codec_slot,
  input  logic [1:0] codec_credit
);

  localparam int QUEUE = FRQ_BANK_CREDITS;
  localparam int POINTER_W = $clog2(QUEUE);
  localparam int COUNT_W = $clog2(QUEUE + 1);
  localparam int CREDIT_W = $clog2(FRQ_QUEUE_DEPTH + 1);

  // bank queues, written straight from the bank pins
  logic [BANKS-1:0][COUNT_W-1:0] count_q;
  logic [BANKS-1:0][POINTER_W-1:0] write_q;
  logic [BANKS-1:0][POINTER_W-1:0] read_q;
  logic [BANKS-1:0][QUEUE-1:0] queue_plane_q;
  logic [BANKS-1:0][QUEUE-1:0][BTILE_W-1:0] queue_tile_q;
  logic [BANKS-1:0][QUEUE-1:0][SLOT_W-1:0] queue_slot_q;

  // codec credits by plane
  logic [1:0] credit_in_q;
  logic [1:0][CREDIT_W-1:0] credits_q;
  logic [1:0] plane_open;

  logic [1:0] next_q;
  logic [BANKS-1:0] eligible;
  logic found;
  logic [1:0] chosen;
  logic [1:0] candidate;
  logic chosen_plane;

  logic codec_valid_q;
  logic codec_plane_q;
  logic [TILE_W-1:0] codec_tile_q;
  logic [SLOT_W-1:0] codec_slot_q;
  logic [BANKS-1:0] bank_credit_q;

  // round-robin over banks whose head request has a codec credit in its plane
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      plane_open[plane] = (credits_q[plane] != '0) | credit_in_q[plane];
    end
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = (count_q[b] != '0) & plane_open[queue_plane_q[b][read_q[b]]];
    end
    found = 1'b0;
    chosen = next_q;
    for (int i = 0; i < BANKS; i++) begin
      candidate = next_q + 2'(i);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
    chosen_plane = queue_plane_q[chosen][read_q[chosen]];
  end

  // queue pointers, credits and arbiter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= '0;
      read_q <= '0;
      credit_in_q <= '0;
      next_q <= 2'd0;
      for (int plane = 0; plane < 2; plane++) begin
        credits_q[plane] <= CREDIT_W'(FRQ_QUEUE_DEPTH);
      end
    end else begin
      credit_in_q <= codec_credit;
      for (int b = 0; b < BANKS; b++) begin
        count_q[b] <= count_q[b] + COUNT_W'(bank_valid[b]) - COUNT_W'(found && (chosen == 2'(b)));
        if (bank_valid[b]) begin
          write_q[b] <= write_q[b] + 1'b1;
        end
        if (found && (chosen == 2'(b))) begin
          read_q[b] <= read_q[b] + 1'b1;
        end
      end
      for (int plane = 0; plane < 2; plane++) begin
        credits_q[plane] <= credits_q[plane] + CREDIT_W'(credit_in_q[plane]) - CREDIT_W'(found && (chosen_plane == plane[0]));
      end
      if (found) begin
        next_q <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_valid[b]) begin
        queue_plane_q[b][write_q[b]] <= bank_plane[b];
        queue_tile_q[b][write_q[b]] <= bank_tile[b];
        queue_slot_q[b][write_q[b]] <= bank_slot[b];
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codec_valid_q <= 1'b0;
      bank_credit_q <= '0;
    end else begin
      codec_valid_q <= found;
      for (int b = 0; b < BANKS; b++) begin
        bank_credit_q[b] <= found && (chosen == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    codec_plane_q <= chosen_plane;
    codec_tile_q <= {queue_tile_q[chosen][read_q[chosen]], chosen};
    codec_slot_q <= queue_slot_q[chosen][read_q[chosen]];
  end

  assign codec_valid = codec_valid_q;
  assign codec_plane = codec_plane_q;
  assign codec_tile = codec_tile_q;
  assign codec_slot = codec_slot_q;
  assign bank_credit = bank_credit_q;

endmodule
