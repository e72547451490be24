module zsc_bank_events (
  input  logic clk,
  input  logic reset_n,

  input  logic hit,
  input  logic miss,
  input  logic wait_full,

  output logic evt_hit,
  output logic evt_miss,
  output logic evt_wait_full
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_wait_full <= 1'b0;
    end else begin
      evt_hit <= hit;
      evt_miss <= miss;
      evt_wait_full <= wait_full;
    end
  end

endmodule
