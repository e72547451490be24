module zsc_bank_stencil_unit
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic enable,
  input  face_t face,
  input  logic [7:0] sref,
  input  logic [3:0] mask,
  input  logic [3:0] depth_pass,
  input  logic [31:0] stored,
  output logic [3:0] stencil_pass,
  output logic [31:0] updated
);

  logic [7:0] ref_masked;

  assign ref_masked = sref & face.read_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] value;
      logic [7:0] value_masked;
      logic [2:0] op;
      logic [7:0] result;

      value = stored[8*i +: 8];
      value_masked = value & face.read_mask;
      stencil_pass[i] = !enable || func_pass(face.func, ref_masked < value_masked,
                                             ref_masked == value_masked);

      // operation by test outcome
      if (!stencil_pass[i]) begin
        op = face.sfail;
      end else if (!depth_pass[i]) begin
        op = face.zfail;
      end else begin
        op = face.zpass;
      end

      case (op)
        OP_KEEP: result = value;
        OP_ZERO: result = 8'h00;
        OP_REPLACE: result = sref;
        OP_INCR_SAT: result = (value == 8'hFF) ? value : value + 8'd1;
        OP_DECR_SAT: result = (value == 8'h00) ? value : value - 8'd1;
        OP_INVERT: result = ~value;
        OP_INCR_WRAP: result = value + 8'd1;
        default: result = value - 8'd1;
      endcase

      if (mask[i] && enable) begin
        updated[8*i +: 8] = (value & ~face.write_mask) | (result & face.write_mask);
      end else begin
        updated[8*i +: 8] = value;
      end
    end
  end

endmodule
