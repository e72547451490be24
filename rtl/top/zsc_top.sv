module zsc_top
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hreset_n,

  // scan
  input  logic scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  // quad pipes
  input  logic [3:0] quad_valid,
  output logic [3:0] quad_ready,
  input  logic [4*20-1:0] quad_tile,
  input  logic [4*4-1:0] quad_pos,
  input  logic [4*4-1:0] quad_mask,
  input  logic [4*128-1:0] quad_depth,
  input  logic [4*8-1:0] quad_sref,
  input  logic [4*2-1:0] quad_state,
  input  logic [3:0] quad_face,
  input  logic [4*8-1:0] quad_tag,

  // results
  output logic [3:0] result_valid,
  output logic [4*8-1:0] result_tag,
  output logic [4*4-1:0] result_mask,

  // L2 read
  output logic l2_rreq_valid,
  output logic [31:0] l2_rreq_addr,
  output logic [5:0] l2_rreq_id,
  input  logic l2_rreq_credit,
  input  logic l2_rdata_valid,
  input  logic [5:0] l2_rdata_id,
  input  logic [511:0] l2_rdata,

  // L2 write
  output logic l2_wreq_valid,
  output logic [31:0] l2_wreq_addr,
  output logic [63:0] l2_wreq_strb,
  output logic [511:0] l2_wreq_data,
  input  logic l2_wreq_credit,
  input  logic l2_wack_valid,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp
);

endmodule
