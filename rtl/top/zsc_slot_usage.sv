module zsc_slot_usage
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // quads accepted at the pipe inputs
  input  logic [PIPES-1:0] accept,
  input  logic [PIPES-1:0][1:0] accept_state,

  // results leaving the banks, with the slot carried in the tag
  input  logic [BANKS-1:0] result_valid,
  input  logic [BANKS-1:0][1:0] result_state,

  // slots that an accepted quad still uses
  output logic [3:0] slot_busy
);

  localparam int COUNT_W = $clog2(PIPES * RETURN_WINDOW + 1);

  logic [3:0][COUNT_W-1:0] count_q;
  logic [3:0][2:0] added;
  logic [3:0][2:0] removed;

  // A quad stops using its slot once the bank has tested it, which is when its result leaves
  // the bank.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      added[s] = '0;
      removed[s] = '0;
      for (int p = 0; p < PIPES; p++) begin
        added[s] = added[s] + 3'(accept[p] & (accept_state[p] == 2'(s)));
      end
      for (int b = 0; b < BANKS; b++) begin
        removed[s] = removed[s] + 3'(result_valid[b] & (result_state[b] == 2'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        count_q[s] <= count_q[s] + COUNT_W'(added[s]) - COUNT_W'(removed[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_busy[s] = (count_q[s] != '0);
    end
  end

endmodule
