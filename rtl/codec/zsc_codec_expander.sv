module zsc_codec_expander
  import zsc_pkg::*;
#(
  parameter int CONTEXT_W = 3
) (
  input  logic clk,
  input  logic reset_n,

  // context ready to expand
  input  logic expand_valid,
  input  logic [CONTEXT_W-1:0] expand_context,
  input  logic expand_plane,
  input  logic [1:0] expand_bank,
  input  logic [SLOT_W-1:0] expand_slot,
  input  logic [1:0] expand_format,
  output logic expand_take,
  output logic expand_done,
  output logic [CONTEXT_W-1:0] expand_done_context,

  // staging read, data one cycle later
  output logic read_valid,
  output logic [CONTEXT_W+1:0] read_row,
  output logic read_half,
  input  logic [BEAT_W-1:0] read_data,

  input  logic [31:0] depth_clear,
  input  logic [7:0] stencil_clear,

  // fill bus
  output logic fill_valid,
  output logic fill_plane,
  output logic [1:0] fill_bank,
  output logic [SLOT_W-1:0] fill_slot,
  output logic [2:0] fill_beat,
  output logic [BEAT_W-1:0] fill_data
);

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_STREAM,
    ISSUE_PLANE_READ,
    ISSUE_PLANE_ROWS,
    ISSUE_PLANE_COLUMNS,
    ISSUE_PLANE_STREAM
  } issue_state_t;

  typedef enum logic [2:0] {
    BUILD_NONE,
    BUILD_RAW,
    BUILD_CLEAR,
    BUILD_ANCHOR,
    BUILD_ROWS,
    BUILD_COLUMNS,
    BUILD_STEP
  } build_t;

  issue_state_t issue_q;
  logic [CONTEXT_W-1:0] context_q;
  logic plane_q;
  logic [1:0] bank_q;
  logic [SLOT_W-1:0] slot_q;
  logic raw_q;
  logic [2:0] beat_q;

  build_t build;
  logic [2:0] build_beat;
  logic [2:0] build_beat_q;
  logic load_raw_q;
  logic load_clear_q;
  logic load_anchor_q;
  logic load_sum_q;
  logic add_rows_q;
  logic add_columns_q;
  logic add_down_q;
  logic add_across_q;
  logic add_back_q;
  logic beat_valid_q;
  logic build_plane_q;
  logic [1:0] build_bank_q;
  logic [SLOT_W-1:0] build_slot_q;

  logic [31:0] slope_x_q;
  logic [31:0] slope_y_q;
  logic [31:0] slope_x3_q;
  logic [31:0] across_q;
  logic [31:0] back_q;

  logic last_issue;
  logic accept;
  logic [31:0] addend [8];
  logic [BEAT_W-1:0] sum;
  logic [BEAT_W-1:0] beat_data;

  // issue
  assign last_issue = (issue_q == ISSUE_STREAM && beat_q == (plane_q ? 3'd3 : 3'd7))
                   || (issue_q == ISSUE_PLANE_STREAM && beat_q == 3'd7);
  assign accept = issue_q == ISSUE_IDLE || last_issue;
  assign expand_take = accept && expand_valid;
  assign expand_done_context = context_q;

  always_comb begin
    build = BUILD_NONE;
    build_beat = beat_q;
    read_valid = 1'b0;
    read_row = {context_q, 2'b00};
    read_half = 1'b0;
    expand_done = 1'b0;
    case (issue_q)
      ISSUE_STREAM: begin
        build = raw_q ? BUILD_RAW : BUILD_CLEAR;
        read_valid = raw_q;
        if (plane_q == PLANE_DEPTH) begin
          read_row = {context_q, beat_q[2:1]};
          read_half = beat_q[0];
        end else begin
          read_half = beat_q[1];
        end
        expand_done = last_issue;
      end
      ISSUE_PLANE_READ: begin
        build = BUILD_ANCHOR;
        read_valid = 1'b1;
        expand_done = 1'b1;
      end
      ISSUE_PLANE_ROWS: begin
        build = BUILD_ROWS;
      end
      ISSUE_PLANE_COLUMNS: begin
        build = BUILD_COLUMNS;
        build_beat = 3'd0;
      end
      ISSUE_PLANE_STREAM: begin
        build = BUILD_STEP;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_q <= ISSUE_IDLE;
      beat_q <= '0;
    end else begin
      if (expand_take) begin
        issue_q <= expand_format == STATE_PLANE ? ISSUE_PLANE_READ : ISSUE_STREAM;
        beat_q <= '0;
      end else begin
        case (issue_q)
          ISSUE_STREAM: begin
            beat_q <= beat_q + 1'b1;
            if (last_issue) begin
              issue_q <= ISSUE_IDLE;
            end
          end
          ISSUE_PLANE_READ: begin
            issue_q <= ISSUE_PLANE_ROWS;
          end
          ISSUE_PLANE_ROWS: begin
            issue_q <= ISSUE_PLANE_COLUMNS;
          end
          ISSUE_PLANE_COLUMNS: begin
            issue_q <= ISSUE_PLANE_STREAM;
            beat_q <= 3'd1;
          end
          ISSUE_PLANE_STREAM: begin
            beat_q <= beat_q + 1'b1;
            if (last_issue) begin
              issue_q <= ISSUE_IDLE;
            end
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expand_take) begin
      context_q <= expand_context;
      plane_q <= expand_plane;
      bank_q <= expand_bank;
      slot_q <= expand_slot;
      raw_q <= expand_format == STATE_RAW;
    end
  end

  // build stage, one cycle behind the issue, with its selects decoded ahead
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_raw_q <= 1'b0;
      load_clear_q <= 1'b0;
      load_anchor_q <= 1'b0;
      load_sum_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      load_raw_q <= build == BUILD_RAW;
      load_clear_q <= build == BUILD_CLEAR;
      load_anchor_q <= build == BUILD_ANCHOR;
      load_sum_q <= build == BUILD_ROWS || build == BUILD_COLUMNS || build == BUILD_STEP;
      beat_valid_q <= build == BUILD_RAW || build == BUILD_CLEAR || build == BUILD_COLUMNS || build == BUILD_STEP;
    end
  end

  always_ff @(posedge clk) begin
    add_rows_q <= build == BUILD_ROWS;
    add_columns_q <= build == BUILD_COLUMNS;
    add_down_q <= build == BUILD_STEP && build_beat[0];
    add_across_q <= build == BUILD_STEP && !build_beat[0] && build_beat != 3'd4;
    add_back_q <= build == BUILD_STEP && build_beat == 3'd4;
    build_beat_q <= build_beat;
    build_plane_q <= plane_q;
    build_bank_q <= bank_q;
    build_slot_q <= slot_q;
  end

  // single-plane words: word j is pixel (x0 + 2*j[2] + j[0], y0 + j[1]) of the beat.
  // the first beat is built from the anchor in two adds, and each later beat adds
  // one step to every word: 2*Sy down two rows, 4*Sx - 2*Sy across to the next
  // four columns, and 2*Sy - 4*Sx back to the first four
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      addend[j] = '0;
      if (add_rows_q && j[1]) begin
        addend[j] = slope_y_q;
      end
      if (add_columns_q) begin
        case ({j[2], j[0]})
          2'd0: addend[j] = '0;
          2'd1: addend[j] = slope_x_q;
          2'd2: addend[j] = {slope_x_q[30:0], 1'b0};
          default: addend[j] = slope_x3_q;
        endcase
      end
      if (add_down_q) begin
        addend[j] = {slope_y_q[30:0], 1'b0};
      end
      if (add_across_q) begin
        addend[j] = across_q;
      end
      if (add_back_q) begin
        addend[j] = back_q;
      end
      sum[32 * j +: 32] = fill_data[32 * j +: 32] + addend[j];
    end
  end

  always_comb begin
    beat_data = fill_data;
    if (load_raw_q) begin
      if (build_plane_q == PLANE_DEPTH) begin
        beat_data = read_data;
      end else begin
        beat_data = {128'b0, build_beat_q[0] ? read_data[255:128] : read_data[127:0]};
      end
    end
    if (load_clear_q) begin
      if (build_plane_q == PLANE_DEPTH) begin
        beat_data = {8{depth_clear}};
      end else begin
        beat_data = {128'b0, {16{stencil_clear}}};
      end
    end
    if (load_anchor_q) begin
      beat_data = {8{read_data[31:0]}};
    end
    if (load_sum_q) begin
      beat_data = sum;
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= beat_data;
    if (load_anchor_q) begin
      slope_x_q <= read_data[63:32];
      slope_y_q <= read_data[95:64];
    end
    if (add_rows_q) begin
      slope_x3_q <= slope_x_q + {slope_x_q[30:0], 1'b0};
      across_q <= {slope_x_q[29:0], 2'b00} - {slope_y_q[30:0], 1'b0};
      back_q <= {slope_y_q[30:0], 1'b0} - {slope_x_q[29:0], 2'b00};
    end
  end

  // fill bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
      fill_plane <= 1'b0;
      fill_bank <= '0;
      fill_slot <= '0;
      fill_beat <= '0;
    end else begin
      fill_valid <= beat_valid_q;
      if (beat_valid_q) begin
        fill_plane <= build_plane_q;
        fill_bank <= build_bank_q;
        fill_slot <= build_slot_q;
        fill_beat <= build_beat_q;
      end
    end
  end

endmodule
