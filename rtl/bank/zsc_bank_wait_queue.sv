module zsc_bank_wait_queue
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  // park from stage T
  input  logic park,
  input  quad_t park_quad,
  input  logic [SLOT_W-1:0] park_dslot,
  input  logic [SLOT_W-1:0] park_sslot,
  output logic [WQ_W-1:0] park_entry,
  output logic free_ge1,
  output logic free_ge2,

  // released quad leaving stage T
  input  logic retire,
  input  logic [WQ_W-1:0] retire_entry,

  // release read port
  input  logic [WQ_W-1:0] read_entry,
  output quad_t read_quad,
  output logic [SLOT_W-1:0] read_dslot,
  output logic [SLOT_W-1:0] read_sslot,

  // slots referred to by parked quads
  output logic [SLOTS-1:0] parked_depth,
  output logic [SLOTS-1:0] parked_stencil
);

  logic [WAIT_DEPTH-1:0] valid;
  quad_t [WAIT_DEPTH-1:0] quad;
  logic [WAIT_DEPTH-1:0][SLOT_W-1:0] dslot;
  logic [WAIT_DEPTH-1:0][SLOT_W-1:0] sslot;
  logic [WAIT_DEPTH-1:0] free;
  logic [WAIT_DEPTH-1:0] free_onehot;
  logic [$clog2(WAIT_DEPTH+1)-1:0] free_count;

  // lowest free entry
  assign free = ~valid;
  assign free_onehot = free & (~free + WAIT_DEPTH'(1));

  always_comb begin
    park_entry = '0;
    free_count = '0;
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      if (free_onehot[e]) begin
        park_entry = park_entry | WQ_W'(e);
      end
      free_count = free_count + ($clog2(WAIT_DEPTH+1))'(free[e]);
    end
  end

  assign free_ge1 = free_count >= ($clog2(WAIT_DEPTH+1))'(1);
  assign free_ge2 = free_count >= ($clog2(WAIT_DEPTH+1))'(2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        if (park && free_onehot[e]) begin
          valid[e] <= 1'b1;
        end else if (retire && retire_entry == WQ_W'(e)) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      if (park && free_onehot[e]) begin
        quad[e] <= park_quad;
        dslot[e] <= park_dslot;
        sslot[e] <= park_sslot;
      end
    end
  end

  assign read_quad = quad[read_entry];
  assign read_dslot = dslot[read_entry];
  assign read_sslot = sslot[read_entry];

  always_comb begin
    parked_depth = '0;
    parked_stencil = '0;
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      if (valid[e]) begin
        parked_depth = parked_depth | slot_onehot(dslot[e]);
        parked_stencil = parked_stencil | slot_onehot(sslot[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(park && !free_ge1));
      assert (!(retire && !valid[retire_entry]));
    end
  end

endmodule
