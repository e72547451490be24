module zsc_crossbar
  import zsc_pkg::*;
#(
  localparam int ENTRY_W = $clog2(RETURN_WINDOW)
) (
  input  logic clk,
  input  logic rst_n,

  // pipe buffer heads
  input  logic [PIPES-1:0] head_valid,
  input  logic [PIPES-1:0][1:0] head_bank,
  input  logic [PIPES-1:0] head_continues,
  input  logic [PIPES-1:0][BTILE_W-1:0] head_tile,
  input  logic [PIPES-1:0][3:0] head_pos,
  input  logic [PIPES-1:0][3:0] head_mask,
  input  logic [PIPES-1:0][DEPTH_W-1:0] head_depth,
  input  logic [PIPES-1:0][7:0] head_sref,
  input  logic [PIPES-1:0][1:0] head_state,
  input  logic [PIPES-1:0] head_face,
  input  logic [PIPES-1:0][ENTRY_W-1:0] head_entry,
  output logic [PIPES-1:0] head_take,

  // quads to the banks
  output logic [BANKS-1:0] xq_valid,
  output logic [BANKS-1:0][BTILE_W-1:0] xq_tile,
  output logic [BANKS-1:0][3:0] xq_pos,
  output logic [BANKS-1:0][3:0] xq_mask,
  output logic [BANKS-1:0][DEPTH_W-1:0] xq_depth,
  output logic [BANKS-1:0][7:0] xq_sref,
  output logic [BANKS-1:0][1:0] xq_state,
  output logic [BANKS-1:0] xq_face,
  output logic [BANKS-1:0][ENTRY_W-1:0] xq_entry,
  output logic [BANKS-1:0][1:0] xq_pipe,
  input  logic [BANKS-1:0] xq_credit
);

  localparam int CREDIT_W = $clog2(XQ_CREDITS + 1);
  // quads of one grant that run on while another pipe requests the bank: one tile's worth
  localparam int RUN_LIMIT = 16;
  localparam int RUN_W = $clog2(RUN_LIMIT);

  logic [BANKS-1:0] credit_in_q;
  logic [BANKS-1:0][CREDIT_W-1:0] credits_q;
  logic [BANKS-1:0][1:0] owner_q;
  logic [BANKS-1:0][1:0] next_q;
  logic [BANKS-1:0][RUN_W-1:0] run_q;

  logic [BANKS-1:0][PIPES-1:0] request;
  logic [BANKS-1:0] send;
  logic [BANKS-1:0][1:0] chosen;
  logic [BANKS-1:0] kept;
  logic [BANKS-1:0] others;

  // requests by target bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PIPES; p++) begin
        request[b][p] = head_valid[p] & (head_bank[p] == 2'(b));
      end
    end
  end

  // A bank stays with its last pipe while that pipe's next quad is in the same tile, so the
  // bank sees whole Morton runs and its even and odd SRAMs keep alternating, but for at most
  // RUN_LIMIT quads of a grant while another pipe requests the bank. A credit that arrives
  // this cycle is usable at once, which closes the four-cycle credit loop.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      logic [1:0] candidate;
      found = 1'b0;
      chosen[b] = owner_q[b];
      others[b] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        if (2'(p) != owner_q[b] && request[b][p]) begin
          others[b] = 1'b1;
        end
      end
      kept[b] = request[b][owner_q[b]] & head_continues[owner_q[b]]
                & !(others[b] & (run_q[b] == RUN_W'(RUN_LIMIT - 1)));
      if (kept[b]) begin
        found = 1'b1;
      end
      for (int i = 0; i < PIPES; i++) begin
        candidate = next_q[b] + 2'(i);
        if (!found && request[b][candidate]) begin
          found = 1'b1;
          chosen[b] = candidate;
        end
      end
      send[b] = found & ((credits_q[b] != '0) | credit_in_q[b]);
    end
  end

  always_comb begin
    head_take = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (send[b]) begin
        head_take[chosen[b]] = 1'b1;
      end
    end
  end

  // credits and grant state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      xq_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credits_q[b] <= CREDIT_W'(XQ_CREDITS);
        owner_q[b] <= 2'd0;
        next_q[b] <= 2'd0;
        run_q[b] <= '0;
      end
    end else begin
      credit_in_q <= xq_credit;
      xq_valid <= send;
      for (int b = 0; b < BANKS; b++) begin
        credits_q[b] <= credits_q[b] + CREDIT_W'(credit_in_q[b]) - CREDIT_W'(send[b]);
        if (send[b]) begin
          owner_q[b] <= chosen[b];
          next_q[b] <= chosen[b] + 2'd1;
          // quads sent in this grant after its first, held at the limit while the pipe runs alone
          if (!kept[b]) begin
            run_q[b] <= '0;
          end else if (run_q[b] != RUN_W'(RUN_LIMIT - 1)) begin
            run_q[b] <= run_q[b] + RUN_W'(1);
          end
        end
      end
    end
  end

  // crossbar register
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      xq_tile[b] <= head_tile[chosen[b]];
      xq_pos[b] <= head_pos[chosen[b]];
      xq_mask[b] <= head_mask[chosen[b]];
      xq_depth[b] <= head_depth[chosen[b]];
      xq_sref[b] <= head_sref[chosen[b]];
      xq_state[b] <= head_state[chosen[b]];
      xq_face[b] <= head_face[chosen[b]];
      xq_entry[b] <= head_entry[chosen[b]];
      xq_pipe[b] <= chosen[b];
    end
  end

endmodule
