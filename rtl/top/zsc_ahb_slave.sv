module zsc_ahb_slave (
  input  logic hclk,
  input  logic hreset_n,
  input  logic rst_n,

  // AHB-Lite
  input  logic ahb_hsel,
  // only word accesses are served, and NONSEQ and SEQ start a transfer alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // register bridge
  input  logic core_up,
  input  logic core_down,
  input  logic host_ready,
  output logic host_start,
  output logic host_write,
  output logic [9:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic host_done,
  input  logic host_error,
  input  logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state_q;
  logic phase_q;
  logic phase_write_q;
  logic phase_word_q;
  logic [9:0] phase_addr_q;
  logic [31:0] rdata_q;

  logic refuse;

  // address phase
  // This flop takes its reset from the hreset_n port, not the synchronized one, so that a
  // transfer in the first cycle after hreset_n rises is held with hreadyout low until the rest
  // of the slave leaves reset, instead of being lost.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      phase_q <= 1'b0;
    end else if (ahb_hready) begin
      phase_q <= ahb_hsel & ahb_htrans[1];
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_write_q <= ahb_hwrite;
      phase_word_q <= (ahb_hsize == 3'd2);
      phase_addr_q <= ahb_haddr[11:2];
    end
  end

  // data phase
  assign refuse = ~phase_word_q | core_down;
  assign host_start = (state_q == IDLE) & phase_q & ~refuse & core_up & host_ready;
  assign host_write = phase_write_q;
  assign host_addr = phase_addr_q;
  assign host_wdata = ahb_hwdata;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      rdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (phase_q && refuse) begin
            state_q <= ERROR_LAST;
          end else if (host_start) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (host_done) begin
            state_q <= DONE;
            rdata_q <= host_rdata;
          end else if (host_error) begin
            state_q <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_LAST;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // responses
  always_comb begin
    case (state_q)
      IDLE: begin
        ahb_hreadyout = ~phase_q;
        ahb_hresp = phase_q & refuse & rst_n;
      end
      WAIT: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b0;
      end
      DONE: begin
        ahb_hreadyout = 1'b1;
        ahb_hresp = 1'b0;
      end
      ERROR_FIRST: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b1;
      end
      default: begin
        ahb_hreadyout = 1'b1;
        ahb_hresp = 1'b1;
      end
    endcase
  end

  assign ahb_hrdata = rdata_q;

endmodule
