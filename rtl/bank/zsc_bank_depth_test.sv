module zsc_bank_depth_test
  import zsc_bank_pkg::*;
(
  input  logic [2:0] func,
  input  logic [127:0] depth,
  input  logic [127:0] stored,
  output logic [3:0] pass
);

  // both values compare as unsigned integers of their bit patterns
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pass[i] = func_pass(func, depth[32*i +: 32] < stored[32*i +: 32],
                          depth[32*i +: 32] == stored[32*i +: 32]);
    end
  end

endmodule
