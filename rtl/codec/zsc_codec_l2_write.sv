module zsc_codec_l2_write
  import zsc_pkg::*;
#(
  parameter int TRACKERS = 4,
  parameter int ACK_DEPTH = 16,
  localparam int TRACKER_W = $clog2(TRACKERS),
  localparam int ACK_W = $clog2(ACK_DEPTH)
) (
  input  logic clk,
  input  logic reset_n,

  // oldest classified tile buffer
  input  logic serve_valid,
  input  logic serve_plane,
  input  logic [1:0] serve_format,
  input  logic [25:0] serve_addr,
  input  logic [TRACKER_W-1:0] serve_tracker,
  output logic [1:0] serve_line,
  input  logic [511:0] serve_data,
  output logic serve_release,

  // tile-state line
  input  logic meta_write_valid,
  input  logic [25:0] meta_write_addr,
  input  logic [15:0] meta_write_states,
  input  logic [4:0] meta_write_group,
  input  logic meta_write_victim,
  output logic meta_write_take,

  input  logic credit_in,
  input  logic wack_in,

  // acknowledgement events
  output logic tracker_issue,
  output logic [TRACKER_W-1:0] tracker_issue_index,
  output logic tracker_ack,
  output logic [TRACKER_W-1:0] tracker_ack_index,
  output logic victim_ack,
  output logic meta_idle,

  // read address against unacknowledged and waiting writes
  input  logic [25:0] check_addr,
  output logic check_blocked,

  output logic l2_wreq_valid,
  output logic [31:0] l2_wreq_addr,
  output logic [63:0] l2_wreq_strb,
  output logic [511:0] l2_wreq_data
);

  typedef enum logic [1:0] {
    KIND_TILE,
    KIND_VICTIM,
    KIND_WALK
  } kind_t;

  logic [7:0] credits_q;
  logic [1:0] line_q;

  logic [25:0] ack_addr_q [ACK_DEPTH];
  kind_t ack_kind_q [ACK_DEPTH];
  logic [TRACKER_W-1:0] ack_tracker_q [ACK_DEPTH];
  logic [ACK_DEPTH-1:0] ack_valid_q;
  logic [ACK_W-1:0] head_q;
  logic [ACK_W-1:0] tail_q;
  logic [ACK_W:0] count_q;
  logic [ACK_W:0] meta_count_q;

  logic can_issue;
  logic serve_writes;
  logic [1:0] serve_last_line;
  logic serve_issue;
  logic issue;
  logic [25:0] issue_addr;
  kind_t issue_kind;
  logic [31:0] anchor;
  logic [31:0] slope_x;
  logic [31:0] slope_y;
  logic [63:0] meta_strobes;
  logic meta_popped;

  assign can_issue = credits_q != '0 && count_q != (ACK_W + 1)'(ACK_DEPTH);
  assign serve_writes = serve_format != STATE_CLEARED;
  assign serve_last_line = serve_format == STATE_RAW && serve_plane == PLANE_DEPTH ? 2'd3 : 2'd0;
  assign serve_line = line_q;

  // tile-state lines go first, because the tile-state engine waits on them
  assign meta_write_take = meta_write_valid && can_issue;
  assign serve_issue = serve_valid && serve_writes && can_issue && !meta_write_valid;
  assign serve_release = serve_valid && (!serve_writes || (serve_issue && line_q == serve_last_line));
  assign issue = meta_write_take || serve_issue;
  assign issue_addr = meta_write_take ? meta_write_addr : {serve_addr[25:2], serve_addr[1:0] | line_q};
  assign issue_kind = !meta_write_take ? KIND_TILE : (meta_write_victim ? KIND_VICTIM : KIND_WALK);

  assign tracker_issue = serve_issue;
  assign tracker_issue_index = serve_tracker;

  // single-plane line: anchor and slopes in bytes 0 to 11
  assign anchor = serve_data[31:0];
  assign slope_x = serve_data[63:32] - anchor;
  assign slope_y = serve_data[95:64] - anchor;

  // two bytes of eight tiles, as a shift so every reader maps it alike
  assign meta_strobes = 64'h3 << {meta_write_group, 1'b0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= '0;
      line_q <= '0;
      l2_wreq_valid <= 1'b0;
      l2_wreq_addr <= '0;
      l2_wreq_strb <= '0;
      l2_wreq_data <= '0;
    end else begin
      credits_q <= credits_q + 8'(credit_in) - 8'(issue);
      l2_wreq_valid <= issue;
      if (serve_release) begin
        line_q <= '0;
      end else if (serve_issue) begin
        line_q <= line_q + 1'b1;
      end
      if (meta_write_take) begin
        l2_wreq_addr <= {meta_write_addr, 6'b0};
        l2_wreq_strb <= meta_strobes;
        l2_wreq_data <= {32{meta_write_states}};
      end else if (serve_issue) begin
        l2_wreq_addr <= {issue_addr, 6'b0};
        if (serve_format == STATE_PLANE) begin
          l2_wreq_strb <= 64'h0000_0000_0000_0fff;
          l2_wreq_data <= {serve_data[511:96], slope_y, slope_x, anchor};
        end else begin
          l2_wreq_strb <= '1;
          l2_wreq_data <= serve_data;
        end
      end
    end
  end

  // acknowledgements come back in issue order
  assign tracker_ack = wack_in && ack_kind_q[head_q] == KIND_TILE;
  assign tracker_ack_index = ack_tracker_q[head_q];
  assign victim_ack = wack_in && ack_kind_q[head_q] == KIND_VICTIM;
  assign meta_popped = wack_in && ack_kind_q[head_q] != KIND_TILE;
  assign meta_idle = meta_count_q == '0;

  always_ff @(posedge clk) begin
    if (issue) begin
      ack_addr_q[tail_q] <= issue_addr;
      ack_kind_q[tail_q] <= issue_kind;
      ack_tracker_q[tail_q] <= serve_tracker;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      meta_count_q <= '0;
    end else begin
      if (issue) begin
        ack_valid_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 1'b1;
      end
      if (wack_in) begin
        ack_valid_q[head_q] <= 1'b0;
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + (ACK_W + 1)'(issue) - (ACK_W + 1)'(wack_in);
      meta_count_q <= meta_count_q + (ACK_W + 1)'(meta_write_take) - (ACK_W + 1)'(meta_popped);
    end
  end

  // a tile-state line that waits for the write port counts as written
  always_comb begin
    check_blocked = meta_write_valid && meta_write_addr == check_addr;
    for (int k = 0; k < ACK_DEPTH; k++) begin
      if (ack_valid_q[k] && ack_addr_q[k] == check_addr) begin
        check_blocked = 1'b1;
      end
    end
  end

endmodule
