module zsc_reg_bridge (
  input  logic hclk,
  input  logic hclk_rst_n,
  input  logic clk,
  input  logic rst_n,

  // hclk side
  input  logic host_start,
  input  logic host_write,
  input  logic [9:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic host_ready,
  output logic host_done,
  output logic host_error,
  output logic [31:0] host_rdata,
  output logic core_up,
  output logic core_down,

  // clk side
  output logic access_valid,
  output logic access_write,
  output logic [9:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata,
  input  logic access_idle
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    DONE,
    DRAIN
  } state_t;

  logic req_q;
  logic write_q;
  logic [9:0] addr_q;
  logic [31:0] wdata_q;
  logic ack_host;
  logic alive_host;
  logic [1:0] settle_q;

  state_t state_q;
  logic ack_q;
  logic req_core;
  logic [31:0] rdata_q;

  // hclk side
  // Address and data are not reset by hreset_n and change only while the request is down, so
  // an access in flight when hreset_n falls is taken whole or not at all.
  zsc_sync u_ack_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(ack_q),
    .q(ack_host)
  );

  zsc_sync u_alive_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(rst_n),
    .q(alive_host)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      req_q <= 1'b0;
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (host_start) begin
        req_q <= 1'b1;
      end else if (req_q && (ack_host || core_down)) begin
        req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (host_start) begin
      write_q <= host_write;
      addr_q <= host_addr;
      wdata_q <= host_wdata;
    end
  end

  // the core's reset state is known once the synchronizer has refilled after hreset_n
  assign core_up = settle_q[1] & alive_host;
  assign core_down = settle_q[1] & ~alive_host;
  assign host_ready = ~req_q & ~ack_host;
  assign host_done = req_q & ack_host;
  assign host_error = req_q & ~ack_host & core_down;
  assign host_rdata = rdata_q;

  // clk side
  zsc_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_q),
    .q(req_core)
  );

  // A request withdrawn before the register file has committed it is dropped. One that was
  // committed completes, and the bridge waits for that before it takes the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_core) begin
            state_q <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (access_done) begin
            state_q <= DONE;
            ack_q <= 1'b1;
          end else if (!req_core) begin
            state_q <= DRAIN;
          end
        end
        DONE: begin
          if (!req_core) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
        default: begin
          if (access_idle) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data is not reset by rst_n: it stays as it was while the acknowledge, which the core
  // reset clears, may still reach the hclk side, so a read cut by a core reset ends with the
  // value the register held or with an ERROR response.
  always_ff @(posedge clk) begin
    if (state_q == ACTIVE && access_done) begin
      rdata_q <= access_rdata;
    end
  end

  assign access_valid = (state_q == ACTIVE) & req_core;
  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

endmodule
