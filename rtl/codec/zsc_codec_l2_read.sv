module zsc_codec_l2_read (
  input  logic clk,
  input  logic reset_n,

  // metadata line for the tile-state cache
  input  logic meta_read_valid,
  input  logic [25:0] meta_read_addr,
  output logic meta_read_grant,

  // tile lines for fills
  input  logic fill_read_valid,
  input  logic [25:0] fill_read_addr,
  input  logic [5:0] fill_read_id,
  output logic fill_read_grant,

  input  logic credit_in,

  // unacknowledged writes
  output logic [25:0] check_addr,
  input  logic check_blocked,

  output logic l2_rreq_valid,
  output logic [31:0] l2_rreq_addr,
  output logic [5:0] l2_rreq_id
);

  // ids 0 to 31 name staging rows, and the metadata read has id 32 to itself
  localparam logic [5:0] META_READ_ID = 6'd32;

  logic [7:0] credits_q;
  logic request;
  logic issue;

  assign check_addr = meta_read_valid ? meta_read_addr : fill_read_addr;
  assign request = meta_read_valid || fill_read_valid;
  assign issue = request && credits_q != '0 && !check_blocked;
  assign meta_read_grant = issue && meta_read_valid;
  assign fill_read_grant = issue && !meta_read_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= '0;
      l2_rreq_valid <= 1'b0;
      l2_rreq_addr <= '0;
      l2_rreq_id <= '0;
    end else begin
      credits_q <= credits_q + 8'(credit_in) - 8'(issue);
      l2_rreq_valid <= issue;
      if (issue) begin
        l2_rreq_addr <= {check_addr, 6'b0};
        l2_rreq_id <= meta_read_valid ? META_READ_ID : fill_read_id;
      end
    end
  end

endmodule
