module zsc_bank_input_queue
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  input  logic push,
  input  quad_t push_quad,

  input  logic pop,
  output logic head_valid,
  output quad_t head,
  output logic credit
);

  quad_t [XQ_CREDITS-1:0] entry;
  quad_t [XQ_CREDITS-1:0] shifted;
  logic [XQ_CREDITS-1:0] valid;
  logic [XQ_CREDITS-1:0] kept;
  logic [XQ_CREDITS-1:0] next_free;
  logic [XQ_CREDITS-1:0] write_here;

  // entry 0 is stage I, and new quads land in the first free entry after the
  // pop; that entry takes the pins in every cycle, so that the late xq_valid
  // enables only its valid bit
  assign kept = pop ? (valid >> 1) : valid;
  assign next_free = ~kept & {kept[XQ_CREDITS-2:0], 1'b1};
  assign write_here = {XQ_CREDITS{push}} & next_free;
  assign shifted = {entry[XQ_CREDITS-1], entry[XQ_CREDITS-1:1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      credit <= 1'b0;
    end else begin
      valid <= kept | write_here;
      credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < XQ_CREDITS; i++) begin
      if (next_free[i]) begin
        entry[i] <= push_quad;
      end else if (pop) begin
        entry[i] <= shifted[i];
      end
    end
  end

  assign head_valid = valid[0];
  assign head = entry[0];

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(push && (&kept)));
      assert (!(pop && !valid[0]));
    end
  end

endmodule
