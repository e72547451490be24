module zsc_bank_release
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  input  logic release_valid,
  input  logic [WQ_W-1:0] release_entry,

  input  logic take,
  output logic head_valid,
  output logic [WQ_W-1:0] head_entry
);

  localparam int COUNT_W = $clog2(WAIT_DEPTH + 1);

  logic [WAIT_DEPTH-1:0][WQ_W-1:0] fifo;
  logic [WQ_W-1:0] read_ptr;
  logic [WQ_W-1:0] write_ptr;
  logic [COUNT_W-1:0] count;
  logic load_head;
  logic from_fifo;
  logic bypass;
  logic push;

  function automatic logic [WQ_W-1:0] next_ptr(input logic [WQ_W-1:0] ptr);
    return (ptr == WQ_W'(WAIT_DEPTH - 1)) ? '0 : ptr + WQ_W'(1);
  endfunction

  // the head register feeds stage T; releases queue behind it in arrival order
  assign load_head = !head_valid || take;
  assign from_fifo = load_head && count != '0;
  assign bypass = load_head && count == '0 && release_valid;
  assign push = release_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_entry <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (load_head) begin
        head_valid <= from_fifo || release_valid;
        head_entry <= from_fifo ? fifo[read_ptr] : release_entry;
      end
      if (from_fifo) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(from_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_ptr] <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(push && !from_fifo && count == COUNT_W'(WAIT_DEPTH)));
    end
  end

endmodule
