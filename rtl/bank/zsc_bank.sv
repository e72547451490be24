module zsc_bank
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // quads from the crossbar
  input  logic xq_valid,
  input  logic [BTILE_W-1:0] xq_tile,
  input  logic [3:0] xq_pos,
  input  logic [3:0] xq_mask,
  input  logic [DEPTH_W-1:0] xq_depth,
  input  logic [7:0] xq_sref,
  input  logic [1:0] xq_state,
  input  logic xq_face,
  input  logic [TAG_W-1:0] xq_tag,
  input  logic [1:0] xq_pipe,
  output logic xq_credit,

  // results
  output logic res_valid,
  output logic [1:0] res_pipe,
  output logic [TAG_W-1:0] res_tag,
  output logic [3:0] res_mask,

  // fill requests
  output logic frq_valid,
  output logic frq_plane,
  output logic [BTILE_W-1:0] frq_tile,
  output logic [SLOT_W-1:0] frq_slot,
  input  logic frq_credit,

  // fill bus
  input  logic fill_valid,
  input  logic fill_plane,
  input  logic [SLOT_W-1:0] fill_slot,
  input  logic [2:0] fill_beat,
  input  logic [BEAT_W-1:0] fill_data,

  // writeback bus
  output logic wb_req,
  input  logic wb_grant,
  output logic wb_valid,
  output logic wb_plane,
  output logic [BTILE_W-1:0] wb_tile,
  output logic [2:0] wb_beat,
  output logic [BEAT_W-1:0] wb_data,
  input  logic wb_ack,

  // pairing scoreboard
  output logic sb_park_valid,
  output logic [WQ_W-1:0] sb_park_entry,
  output logic [BTILE_W-1:0] sb_park_tile,
  output logic [SLOT_W-1:0] sb_park_dslot,
  output logic [SLOT_W-1:0] sb_park_sslot,
  output logic sb_park_stencil_en,
  output logic sb_park_dpresent,
  output logic sb_park_spresent,
  output logic sb_present_valid,
  output logic sb_present_plane,
  output logic [SLOT_W-1:0] sb_present_slot,
  input  logic sb_release_valid,
  input  logic [WQ_W-1:0] sb_release_entry,
  output logic sb_evict_valid,
  output logic sb_evict_plane,
  output logic [SLOT_W-1:0] sb_evict_slot,
  output logic [BTILE_W-1:0] sb_evict_tile,
  output logic sb_evict_other_busy,
  input  logic sb_evict_reply_valid,
  input  logic sb_evict_agree,

  // configuration
  input  logic cfg_valid,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic cfg_busy,

  // events
  output logic evt_hit,
  output logic evt_miss,
  output logic evt_wait_full
);

endmodule
