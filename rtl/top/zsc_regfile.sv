module zsc_regfile
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register access from the bridge
  input  logic access_valid,
  input  logic access_write,
  input  logic [9:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_idle,

  // configuration bus
  output logic cfg_valid,
  output logic [9:0] cfg_addr,
  output logic [31:0] cfg_data,
  input  logic [BANKS-1:0] bank_busy,
  input  logic codec_busy,

  // draw-state write hold
  output logic [3:0] slot_hold,
  input  logic [3:0] slot_busy,

  // counter events
  input  logic [BANKS-1:0] evt_hit,
  input  logic [BANKS-1:0] evt_miss,
  input  logic [BANKS-1:0] evt_wait_full,
  input  logic [BANKS-1:0] stencil_wait
);

  localparam int WAIT_W = 4;

  // The hold reaches the pipe inputs through one register, a quad may still be accepted in
  // the cycle after that, and slot_busy comes back through another register.
  localparam logic [WAIT_W-1:0] HOLD_CYCLES = 4'd6;

  // a cfg_ write reaches every partition's copy within this many cycles
  localparam logic [WAIT_W-1:0] COPY_CYCLES = 4'd8;

  // round trip from a command on cfg_ to the partitions' cfg_busy back here
  localparam logic [WAIT_W-1:0] COMMAND_CYCLES = 4'd10;

  typedef enum logic [1:0] {
    A_IDLE,
    A_HOLD,
    A_SETTLE,
    A_FINISH
  } access_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_BANKS,
    C_CODEC
  } command_state_t;

  // registers
  logic [31:8] depth_base_q;
  logic [31:6] stencil_base_q;
  logic [31:6] meta_base_q;
  logic [31:0] depth_clear_q;
  logic [7:0] stencil_clear_q;
  logic [3:0][4:0] draw_depth_q;
  logic [3:0][27:0] draw_front_q;
  logic [3:0][27:0] draw_back_q;
  logic [BANKS-1:0][31:0] hits_q;
  logic [BANKS-1:0][31:0] misses_q;
  logic [BANKS-1:0][31:0] stencil_waits_q;
  logic [BANKS-1:0] event_q;

  // sequencing
  access_state_t access_q;
  logic [WAIT_W-1:0] access_wait_q;
  logic [3:0] hold_q;
  logic [31:0] rdata_q;
  command_state_t command_q;
  logic [WAIT_W-1:0] command_wait_q;
  logic [1:0] command_bits_q;
  logic cfg_valid_q;
  logic [9:0] cfg_addr_q;
  logic [31:0] cfg_data_q;

  // decode
  logic [1:0] slot;
  logic is_control;
  logic is_event;
  logic is_depth_base;
  logic is_stencil_base;
  logic is_meta_base;
  logic is_depth_clear;
  logic is_stencil_clear;
  logic is_draw;
  logic is_counter;
  logic [31:0] write_mask;
  logic [31:0] write_value;
  logic kept_outside;
  logic busy;
  logic command_send;
  logic port_free;
  logic commit;
  logic [31:0] read_value;

  assign slot = access_addr[3:2];
  assign is_control = (access_addr == REG_CONTROL);
  assign is_event = (access_addr == REG_EVENT);
  assign is_depth_base = (access_addr == REG_DEPTH_BASE);
  assign is_stencil_base = (access_addr == REG_STENCIL_BASE);
  assign is_meta_base = (access_addr == REG_META_BASE);
  assign is_depth_clear = (access_addr == REG_DEPTH_CLEAR);
  assign is_stencil_clear = (access_addr == REG_STENCIL_CLEAR);
  assign is_draw = (access_addr[9:4] == REG_DRAW_BASE[9:4]) & (access_addr[1:0] != 2'd3);
  assign is_counter = (access_addr[9:4] == REG_COUNTER_BASE[9:4]) & (access_addr[1:0] != 2'd3);

  // writable bits
  always_comb begin
    write_mask = 32'h0000_0000;
    if (is_control) begin
      write_mask = 32'h0000_0003;
    end else if (is_depth_base) begin
      write_mask = 32'hFFFF_FF00;
    end else if (is_stencil_base || is_meta_base) begin
      write_mask = 32'hFFFF_FFC0;
    end else if (is_depth_clear) begin
      write_mask = 32'hFFFF_FFFF;
    end else if (is_stencil_clear) begin
      write_mask = 32'h0000_00FF;
    end else if (is_draw && (access_addr[1:0] == 2'd0)) begin
      write_mask = 32'h0000_001F;
    end else if (is_draw) begin
      write_mask = 32'h0FFF_FFFF;
    end
  end

  assign write_value = access_wdata & write_mask;

  // copies in the partitions: CONTROL in the banks, bases and clear values in the codec,
  // draw state in the banks
  assign kept_outside = (is_control & (write_value[1:0] != 2'b00)) | is_depth_base | is_stencil_base | is_meta_base | is_depth_clear | is_stencil_clear | is_draw;

  // command in progress
  assign busy = (command_q != C_IDLE);
  assign command_send = (command_q == C_BANKS) & (command_wait_q == COMMAND_CYCLES) & (bank_busy == '0);
  assign port_free = ~command_send;

  // A CONTROL write while a command runs is held by not committing it. A draw-state write
  // commits from A_HOLD once no outstanding quad uses its slot.
  always_comb begin
    commit = 1'b0;
    if (access_valid && access_write && port_free) begin
      if (access_q == A_IDLE) begin
        commit = ~is_draw & ~(is_control & busy);
      end else if (access_q == A_HOLD) begin
        commit = (access_wait_q == HOLD_CYCLES) & ~slot_busy[slot];
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'h0000_0000;
    case (access_addr)
      REG_ID: read_value = ZSC_ID;
      REG_STATUS: read_value = {31'd0, busy};
      REG_EVENT: read_value = {{(32 - BANKS){1'b0}}, event_q};
      REG_DEPTH_BASE: read_value = {depth_base_q, 8'd0};
      REG_STENCIL_BASE: read_value = {stencil_base_q, 6'd0};
      REG_META_BASE: read_value = {meta_base_q, 6'd0};
      REG_DEPTH_CLEAR: read_value = depth_clear_q;
      REG_STENCIL_CLEAR: read_value = {24'd0, stencil_clear_q};
      default: begin
        if (is_draw) begin
          case (access_addr[1:0])
            2'd0: read_value = {27'd0, draw_depth_q[slot]};
            2'd1: read_value = {4'd0, draw_front_q[slot]};
            default: read_value = {4'd0, draw_back_q[slot]};
          endcase
        end else if (is_counter) begin
          case (access_addr[1:0])
            2'd0: read_value = hits_q[access_addr[3:2]];
            2'd1: read_value = misses_q[access_addr[3:2]];
            default: read_value = stencil_waits_q[access_addr[3:2]];
          endcase
        end
      end
    endcase
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= A_IDLE;
      access_wait_q <= '0;
      hold_q <= 4'b0000;
      rdata_q <= '0;
    end else begin
      case (access_q)
        A_IDLE: begin
          access_wait_q <= '0;
          if (access_valid && !access_write) begin
            rdata_q <= read_value;
            access_q <= A_FINISH;
          end else if (access_valid && is_draw) begin
            hold_q[slot] <= 1'b1;
            access_q <= A_HOLD;
          end else if (commit) begin
            access_q <= A_SETTLE;
          end
        end
        A_HOLD: begin
          if (!access_valid) begin
            hold_q <= 4'b0000;
            access_q <= A_IDLE;
          end else if (commit) begin
            access_wait_q <= '0;
            access_q <= A_SETTLE;
          end else if (access_wait_q != HOLD_CYCLES) begin
            access_wait_q <= access_wait_q + 1'b1;
          end
        end
        A_SETTLE: begin
          if (access_wait_q != COPY_CYCLES) begin
            access_wait_q <= access_wait_q + 1'b1;
          end else begin
            hold_q <= 4'b0000;
            access_q <= A_FINISH;
          end
        end
        default: begin
          access_q <= A_IDLE;
        end
      endcase
    end
  end

  assign access_done = (access_q == A_FINISH);
  assign access_rdata = rdata_q;
  assign access_idle = (access_q == A_IDLE);

  // FLUSH and INVALIDATE go to the banks first, then to the codec once every bank is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= C_IDLE;
      command_wait_q <= '0;
      command_bits_q <= 2'b00;
    end else begin
      case (command_q)
        C_IDLE: begin
          command_wait_q <= '0;
          if (commit && is_control && (write_value[1:0] != 2'b00)) begin
            command_bits_q <= write_value[1:0];
            command_q <= C_BANKS;
          end
        end
        C_BANKS: begin
          if (command_wait_q != COMMAND_CYCLES) begin
            command_wait_q <= command_wait_q + 1'b1;
          end else if (command_send) begin
            command_wait_q <= '0;
            command_q <= C_CODEC;
          end
        end
        default: begin
          if (command_wait_q != COMMAND_CYCLES) begin
            command_wait_q <= command_wait_q + 1'b1;
          end else if (!codec_busy) begin
            command_q <= C_IDLE;
          end
        end
      endcase
    end
  end

  // configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= command_send | (commit & kept_outside);
    end
  end

  always_ff @(posedge clk) begin
    if (command_send) begin
      cfg_addr_q <= REG_CODEC_FLUSH;
      cfg_data_q <= {30'd0, command_bits_q};
    end else begin
      cfg_addr_q <= access_addr;
      cfg_data_q <= write_value;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign slot_hold = hold_q;

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_base_q <= '0;
      stencil_base_q <= '0;
      meta_base_q <= '0;
      depth_clear_q <= '0;
      stencil_clear_q <= '0;
      draw_depth_q <= '0;
      draw_front_q <= '0;
      draw_back_q <= '0;
    end else if (commit) begin
      if (is_depth_base) begin
        depth_base_q <= write_value[31:8];
      end
      if (is_stencil_base) begin
        stencil_base_q <= write_value[31:6];
      end
      if (is_meta_base) begin
        meta_base_q <= write_value[31:6];
      end
      if (is_depth_clear) begin
        depth_clear_q <= write_value;
      end
      if (is_stencil_clear) begin
        stencil_clear_q <= write_value[7:0];
      end
      if (is_draw && (access_addr[1:0] == 2'd0)) begin
        draw_depth_q[slot] <= write_value[4:0];
      end
      if (is_draw && (access_addr[1:0] == 2'd1)) begin
        draw_front_q[slot] <= write_value[27:0];
      end
      if (is_draw && (access_addr[1:0] == 2'd2)) begin
        draw_back_q[slot] <= write_value[27:0];
      end
    end
  end

  // counters and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits_q <= '0;
      misses_q <= '0;
      stencil_waits_q <= '0;
      event_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (commit && is_counter && (access_addr[3:2] == 2'(b)) && (access_addr[1:0] == 2'd0)) begin
          hits_q[b] <= access_wdata;
        end else begin
          hits_q[b] <= hits_q[b] + 32'(evt_hit[b]);
        end
        if (commit && is_counter && (access_addr[3:2] == 2'(b)) && (access_addr[1:0] == 2'd1)) begin
          misses_q[b] <= access_wdata;
        end else begin
          misses_q[b] <= misses_q[b] + 32'(evt_miss[b]);
        end
        if (commit && is_counter && (access_addr[3:2] == 2'(b)) && (access_addr[1:0] == 2'd2)) begin
          stencil_waits_q[b] <= access_wdata;
        end else begin
          stencil_waits_q[b] <= stencil_waits_q[b] + 32'(stencil_wait[b]);
        end
        if (commit && is_event && access_wdata[b]) begin
          event_q[b] <= evt_wait_full[b];
        end else begin
          event_q[b] <= event_q[b] | evt_wait_full[b];
        end
      end
    end
  end

endmodule
