module zsc_codec
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // fill requests from the arbiter
  input  logic frq_valid,
  input  logic frq_plane,
  input  logic [TILE_W-1:0] frq_tile,
  input  logic [SLOT_W-1:0] frq_slot,
  output logic [1:0] frq_credit,

  // writebacks
  input  logic wb_valid,
  input  logic wb_plane,
  input  logic [TILE_W-1:0] wb_tile,
  input  logic [2:0] wb_beat,
  input  logic [BEAT_W-1:0] wb_data,
  output logic wb_credit,
  output logic wb_ack,
  output logic [1:0] wb_ack_bank,

  // fill bus
  output logic fill_valid,
  output logic fill_plane,
  output logic [1:0] fill_bank,
  output logic [SLOT_W-1:0] fill_slot,
  output logic [2:0] fill_beat,
  output logic [BEAT_W-1:0] fill_data,

  // configuration
  input  logic cfg_valid,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic cfg_busy,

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
  input  logic l2_wack_valid
);

endmodule
