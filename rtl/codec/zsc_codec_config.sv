module zsc_codec_config
  import zsc_pkg::*;
#(
  parameter int TRACKERS = 4
) (
  input  logic clk,
  input  logic reset_n,

  // configuration bus
  input  logic cfg_valid,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic cfg_busy,

  // register copies
  output logic [23:0] depth_base,
  output logic [25:0] stencil_base,
  output logic [25:0] meta_base,
  output logic [31:0] depth_clear,
  output logic [7:0] stencil_clear,

  // command
  input  logic [TRACKERS-1:0] tracker_busy,
  output logic walk_request,
  output logic walk_invalidate,
  input  logic walk_done,
  input  logic writes_idle
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_TRACK,
    COMMAND_WALK,
    COMMAND_DRAIN
  } command_phase_t;

  command_phase_t phase_q;
  logic pending_q;
  logic pending_invalidate_q;
  logic invalidate_q;
  logic [TRACKERS-1:0] tracker_wait_q;
  logic [TRACKERS-1:0] tracker_wait;
  logic command_write;
  logic command_start;

  assign command_write = cfg_valid && cfg_addr == REG_CODEC_FLUSH && cfg_data[1:0] != 2'b00;
  assign command_start = phase_q == COMMAND_IDLE && pending_q;
  assign tracker_wait = tracker_wait_q & tracker_busy;
  assign walk_request = phase_q == COMMAND_WALK;
  assign walk_invalidate = invalidate_q;

  // register copies
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      depth_base <= '0;
      stencil_base <= '0;
      meta_base <= '0;
      depth_clear <= '0;
      stencil_clear <= '0;
    end else if (cfg_valid) begin
      case (cfg_addr)
        REG_DEPTH_BASE: depth_base <= cfg_data[31:8];
        REG_STENCIL_BASE: stencil_base <= cfg_data[31:6];
        REG_META_BASE: meta_base <= cfg_data[31:6];
        REG_DEPTH_CLEAR: depth_clear <= cfg_data;
        REG_STENCIL_CLEAR: stencil_clear <= cfg_data[7:0];
        default: ;
      endcase
    end
  end

  // flush and invalidate
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= COMMAND_IDLE;
      pending_q <= 1'b0;
      pending_invalidate_q <= 1'b0;
      invalidate_q <= 1'b0;
      tracker_wait_q <= '0;
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= command_write || pending_q || phase_q != COMMAND_IDLE;

      // a command that arrives while one runs is held until it ends
      if (command_write) begin
        pending_q <= 1'b1;
        pending_invalidate_q <= cfg_data[1] || (pending_invalidate_q && !command_start);
      end else if (command_start) begin
        pending_q <= 1'b0;
        pending_invalidate_q <= 1'b0;
      end

      case (phase_q)
        COMMAND_IDLE: begin
          if (pending_q) begin
            phase_q <= COMMAND_TRACK;
            invalidate_q <= pending_invalidate_q;
            tracker_wait_q <= tracker_busy;
          end
        end
        COMMAND_TRACK: begin
          tracker_wait_q <= tracker_wait;
          if (tracker_wait == '0) begin
            phase_q <= COMMAND_WALK;
          end
        end
        COMMAND_WALK: begin
          if (walk_done) begin
            phase_q <= COMMAND_DRAIN;
          end
        end
        default: begin
          if (writes_idle) begin
            phase_q <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

endmodule
