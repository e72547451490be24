module zsc_codec_arbiter #(
  parameter int WIDTH = 8,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic grant_valid,
  output logic [INDEX_W-1:0] grant_index
);

  logic [INDEX_W-1:0] pointer_q;

  // first request at or after the pointer
  always_comb begin
    grant_valid = 1'b0;
    grant_index = pointer_q;
    for (int k = WIDTH - 1; k >= 0; k--) begin
      if (request[INDEX_W'(pointer_q + INDEX_W'(k))]) begin
        grant_valid = 1'b1;
        grant_index = INDEX_W'(pointer_q + INDEX_W'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q <= '0;
    end else if (advance) begin
      pointer_q <= grant_index + 1'b1;
    end
  end

endmodule
