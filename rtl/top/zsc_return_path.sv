module zsc_return_path
  import zsc_pkg::*;
#(
  localparam int ENTRY_W = $clog2(RETURN_WINDOW)
) (
  input  logic clk,
  input  logic rst_n,

  // quads accepted at the pipe input
  input  logic accept,
  input  logic [TAG_W-1:0] accept_tag,
  output logic [ENTRY_W:0] window_count,
  output logic [ENTRY_W-1:0] window_tail,

  // this pipe's results at the bank pins
  input  logic [BANKS-1:0] arrive_valid,
  input  logic [BANKS-1:0][ENTRY_W-1:0] arrive_entry,
  input  logic [BANKS-1:0][3:0] arrive_mask,

  // result port
  output logic result_valid,
  output logic [TAG_W-1:0] result_tag,
  output logic [3:0] result_mask
);

  localparam int ENTRIES = RETURN_WINDOW;
  localparam int ADVANCE = 2;

  // window, oldest outstanding quad at head
  logic [ENTRY_W:0] head_q;
  logic [ENTRY_W:0] tail_q;
  logic [ENTRIES-1:0] outstanding_q;
  logic [ENTRIES-1:0] stored_q;
  logic [ENTRIES-1:0][TAG_W-1:0] tag_q;
  logic [ENTRIES-1:0][3:0] mask_q;

  logic result_valid_q;
  logic [TAG_W-1:0] result_tag_q;
  logic [3:0] result_mask_q;

  logic stored_found;
  logic [ENTRY_W-1:0] stored_pick;
  logic arrive_found;
  logic [1:0] arrive_pick;
  logic send;
  logic [ENTRY_W-1:0] send_entry;
  logic [3:0] send_mask;
  logic [BANKS-1:0] keep;
  logic [ENTRY_W:0] advance;
  logic advance_blocked;
  logic [ENTRY_W-1:0] advance_entry;
  logic [ENTRIES-1:0] outstanding_next;
  logic [ENTRIES-1:0] stored_next;

  assign window_count = tail_q - head_q;
  assign window_tail = tail_q[ENTRY_W-1:0];

  // Stored results leave lowest entry first. One can wait behind later ones only until the
  // window fills, which stops new arrivals.
  always_comb begin
    stored_found = 1'b0;
    stored_pick = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!stored_found && stored_q[i]) begin
        stored_found = 1'b1;
        stored_pick = ENTRY_W'(i);
      end
    end
  end

  // arriving result, lowest bank first
  always_comb begin
    arrive_found = 1'b0;
    arrive_pick = 2'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (!arrive_found && arrive_valid[b]) begin
        arrive_found = 1'b1;
        arrive_pick = 2'(b);
      end
    end
  end

  // Stored results go first. An arriving result passes straight to the result register only
  // when nothing is stored, otherwise it waits in its own window entry, which every accepted
  // quad has reserved, so no result can be lost.
  assign send = stored_found | arrive_found;
  assign send_entry = stored_found ? stored_pick : arrive_entry[arrive_pick];
  assign send_mask = stored_found ? mask_q[stored_pick] : arrive_mask[arrive_pick];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      keep[b] = arrive_valid[b] & (stored_found | (arrive_pick != 2'(b)));
    end
  end

  // head advance over returned quads
  always_comb begin
    advance = '0;
    advance_blocked = 1'b0;
    for (int i = 0; i < ADVANCE; i++) begin
      advance_entry = head_q[ENTRY_W-1:0] + ENTRY_W'(i);
      if (!advance_blocked && ((ENTRY_W + 1)'(i) < window_count) && !outstanding_q[advance_entry]) begin
        advance = (ENTRY_W + 1)'(i + 1);
      end else begin
        advance_blocked = 1'b1;
      end
    end
  end

  // entry states
  always_comb begin
    outstanding_next = outstanding_q;
    stored_next = stored_q;
    if (accept) begin
      outstanding_next[tail_q[ENTRY_W-1:0]] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (keep[b]) begin
        stored_next[arrive_entry[b]] = 1'b1;
      end
    end
    if (send) begin
      outstanding_next[send_entry] = 1'b0;
      stored_next[send_entry] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      outstanding_q <= '0;
      stored_q <= '0;
      result_valid_q <= 1'b0;
      result_tag_q <= '0;
      result_mask_q <= '0;
    end else begin
      head_q <= head_q + advance;
      outstanding_q <= outstanding_next;
      stored_q <= stored_next;
      result_valid_q <= send;
      if (accept) begin
        tail_q <= tail_q + 1'b1;
      end
      if (send) begin
        result_tag_q <= tag_q[send_entry];
        result_mask_q <= send_mask;
      end
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    if (accept) begin
      tag_q[tail_q[ENTRY_W-1:0]] <= accept_tag;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (keep[b]) begin
        mask_q[arrive_entry[b]] <= arrive_mask[b];
      end
    end
  end

  assign result_valid = result_valid_q;
  assign result_tag = result_tag_q;
  assign result_mask = result_mask_q;

endmodule
