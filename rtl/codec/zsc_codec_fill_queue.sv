module zsc_codec_fill_queue
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic push,
  input  logic [TILE_W-1:0] push_tile,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic pop,
  output logic head_valid,
  output logic [TILE_W-1:0] head_tile,
  output logic [SLOT_W-1:0] head_slot
);

  localparam int INDEX_W = $clog2(FRQ_QUEUE_DEPTH);

  logic [TILE_W-1:0] tile_q [FRQ_QUEUE_DEPTH];
  logic [SLOT_W-1:0] slot_q [FRQ_QUEUE_DEPTH];
  logic [INDEX_W-1:0] read_q;
  logic [INDEX_W-1:0] write_q;
  logic [INDEX_W:0] count_q;

  assign head_valid = count_q != '0;
  assign head_tile = tile_q[read_q];
  assign head_slot = slot_q[read_q];

  always_ff @(posedge clk) begin
    if (push) begin
      tile_q[write_q] <= push_tile;
      slot_q[write_q] <= push_slot;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q == INDEX_W'(FRQ_QUEUE_DEPTH - 1) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q == INDEX_W'(FRQ_QUEUE_DEPTH - 1) ? '0 : read_q + 1'b1;
      end
      count_q <= count_q + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

endmodule
