module zsc_bank_datapath
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  draw_t [3:0] draw,

  // from stage T
  input  logic issue,
  input  quad_body_t issue_quad,
  input  logic [SLOT_W-1:0] issue_dslot,
  input  logic [SLOT_W-1:0] issue_sslot,
  input  logic issue_stencil,
  input  logic issue_depth_write,
  input  logic issue_stencil_write,

  // sram reads in R
  output logic [1:0] depth_read,
  output logic [DEPTH_ADDR_W-1:0] depth_read_addr,
  output logic [1:0] stencil_read,
  output logic [STENCIL_ADDR_W-1:0] stencil_read_addr,

  // sram data and buffered writes in D
  input  logic [1:0][DEPTH_WORD_W-1:0] depth_rdata,
  input  logic [1:0][STENCIL_WORD_W-1:0] stencil_rdata,
  output logic [DEPTH_ADDR_W-1:0] depth_lookup_addr,
  output logic [STENCIL_ADDR_W-1:0] stencil_lookup_addr,
  input  logic [1:0] depth_buffer_hit,
  input  logic [1:0][DEPTH_WORD_W-1:0] depth_buffer_data,
  input  logic [1:0] stencil_buffer_hit,
  input  logic [1:0][STENCIL_WORD_W-1:0] stencil_buffer_data,

  // sram writes in W
  output logic [1:0] depth_write,
  output logic [DEPTH_ADDR_W-1:0] depth_write_addr,
  output logic [DEPTH_WORD_W-1:0] depth_write_data,
  output logic [1:0] stencil_write,
  output logic [STENCIL_ADDR_W-1:0] stencil_write_addr,
  output logic [STENCIL_WORD_W-1:0] stencil_write_data,
  output logic depth_dirty,
  output logic [SLOT_W-1:0] depth_dirty_slot,
  output logic stencil_dirty,
  output logic [SLOT_W-1:0] stencil_dirty_slot,

  // writes still to come from R, D and C, per sram
  output logic [1:0][1:0] depth_inflight,
  output logic [1:0][1:0] stencil_inflight,

  // slots held by quads in R to W
  output logic [SLOTS-1:0] depth_lock,
  output logic [SLOTS-1:0] stencil_lock,

  // results
  output logic res_valid,
  output logic [1:0] res_pipe,
  output logic [TAG_W-1:0] res_tag,
  output logic [3:0] res_mask
);

  // stage R
  logic r_valid;
  quad_body_t r_quad;
  logic [SLOT_W-1:0] r_dslot;
  logic [SLOT_W-1:0] r_sslot;
  logic r_stencil;
  logic r_depth_write;
  logic r_stencil_write;

  // stage D
  logic d_valid;
  quad_body_t d_quad;
  logic [SLOT_W-1:0] d_dslot;
  logic [SLOT_W-1:0] d_sslot;
  logic d_stencil;
  logic d_depth_write;
  logic d_stencil_write;

  // stage C
  logic c_valid;
  logic [3:0] c_pos;
  logic [3:0] c_mask;
  logic [DEPTH_W-1:0] c_depth;
  logic [7:0] c_sref;
  logic [TAG_W-1:0] c_tag;
  logic [1:0] c_pipe;
  logic [SLOT_W-1:0] c_dslot;
  logic [SLOT_W-1:0] c_sslot;
  logic c_stencil;
  logic c_depth_write;
  logic c_stencil_write;
  logic c_depth_bypass;
  logic c_stencil_bypass;
  logic [DEPTH_WORD_W-1:0] c_depth_word;
  logic [STENCIL_WORD_W-1:0] c_stencil_word;
  logic [2:0] c_depth_func;
  logic c_depth_enable;
  face_t c_face;

  // stage W; w_valid serves the bypass and the writes, res_valid only the pin
  logic w_valid;
  logic [SLOT_W-1:0] w_dslot;
  logic [SLOT_W-1:0] w_sslot;
  logic [3:0] w_pos;
  logic w_stencil;
  logic w_depth_we;
  logic w_stencil_we;
  logic [DEPTH_WORD_W-1:0] w_depth_word;
  logic [STENCIL_WORD_W-1:0] w_stencil_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      c_valid <= 1'b0;
      r_stencil <= 1'b0;
      r_depth_write <= 1'b0;
      r_stencil_write <= 1'b0;
      d_stencil <= 1'b0;
      d_depth_write <= 1'b0;
      d_stencil_write <= 1'b0;
      c_stencil <= 1'b0;
      c_depth_write <= 1'b0;
      c_stencil_write <= 1'b0;
      c_depth_bypass <= 1'b0;
      c_stencil_bypass <= 1'b0;
    end else begin
      r_valid <= issue;
      r_stencil <= issue_stencil;
      r_depth_write <= issue_depth_write;
      r_stencil_write <= issue_stencil_write;
      d_valid <= r_valid;
      d_stencil <= r_stencil;
      d_depth_write <= r_depth_write;
      d_stencil_write <= r_stencil_write;
      c_valid <= d_valid;
      c_stencil <= d_stencil;
      c_depth_write <= d_depth_write;
      c_stencil_write <= d_stencil_write;
      c_depth_bypass <= d_valid && c_valid && c_dslot == d_dslot && c_pos == d_quad.pos;
      c_stencil_bypass <= d_valid && d_stencil && c_valid && c_stencil && c_sslot == d_sslot
                          && c_pos[3] == d_quad.pos[3] && c_pos[2] == d_quad.pos[2]
                          && c_pos[0] == d_quad.pos[0];
    end
  end

  always_ff @(posedge clk) begin
    r_quad <= issue_quad;
    r_dslot <= issue_dslot;
    r_sslot <= issue_sslot;
    d_quad <= r_quad;
    d_dslot <= r_dslot;
    d_sslot <= r_sslot;
    c_pos <= d_quad.pos;
    c_mask <= d_quad.mask;
    c_depth <= d_quad.depth;
    c_sref <= d_quad.sref;
    c_tag <= d_quad.tag;
    c_pipe <= d_quad.pipe;
    c_dslot <= d_dslot;
    c_sslot <= d_sslot;
  end

  // stage R: read the quad's column in each plane
  assign depth_read_addr = {r_dslot, r_quad.pos[3], r_quad.pos[1], r_quad.pos[2]};
  assign stencil_read_addr = {r_sslot, r_quad.pos[3], r_quad.pos[2]};
  assign depth_read[0] = r_valid && !r_quad.pos[0];
  assign depth_read[1] = r_valid && r_quad.pos[0];
  assign stencil_read[0] = r_valid && r_stencil && !r_quad.pos[0];
  assign stencil_read[1] = r_valid && r_stencil && r_quad.pos[0];

  // stage D: newest write wins, from W, then the write buffer, then the sram
  logic d_parity;
  logic d_depth_from_w;
  logic d_stencil_from_w;
  logic [DEPTH_WORD_W-1:0] d_depth_word;
  logic [STENCIL_WORD_W-1:0] d_stencil_word;

  assign d_parity = d_quad.pos[0];
  assign depth_lookup_addr = {d_dslot, d_quad.pos[3], d_quad.pos[1], d_quad.pos[2]};
  assign stencil_lookup_addr = {d_sslot, d_quad.pos[3], d_quad.pos[2]};
  assign d_depth_from_w = w_valid && w_dslot == d_dslot && w_pos == d_quad.pos;
  assign d_stencil_from_w = w_valid && w_stencil && d_stencil && w_sslot == d_sslot
                            && w_pos[3] == d_quad.pos[3] && w_pos[2] == d_quad.pos[2]
                            && w_pos[0] == d_quad.pos[0];

  always_comb begin
    if (d_depth_from_w) begin
      d_depth_word = w_depth_word;
    end else if (depth_buffer_hit[d_parity]) begin
      d_depth_word = depth_buffer_data[d_parity];
    end else begin
      d_depth_word = depth_rdata[d_parity];
    end
    if (d_stencil_from_w) begin
      d_stencil_word = w_stencil_word;
    end else if (stencil_buffer_hit[d_parity]) begin
      d_stencil_word = stencil_buffer_data[d_parity];
    end else begin
      d_stencil_word = stencil_rdata[d_parity];
    end
  end

  // draw state for C, chosen by slot and face a cycle early
  always_ff @(posedge clk) begin
    c_depth_word <= d_depth_word;
    c_stencil_word <= d_stencil_word;
    c_depth_func <= draw[d_quad.state].depth_func;
    c_depth_enable <= draw[d_quad.state].depth_write;
    c_face <= d_quad.face ? draw[d_quad.state].back : draw[d_quad.state].front;
  end

  // stage C: depth and stencil update with the bypass from W
  logic [DEPTH_WORD_W-1:0] c_depth_in;
  logic [STENCIL_WORD_W-1:0] c_stencil_in;
  logic [31:0] c_stencil_half;
  logic [31:0] c_stencil_updated;
  logic [3:0] c_depth_pass;
  logic [3:0] c_stencil_pass;
  logic [3:0] c_pass;
  logic [DEPTH_WORD_W-1:0] c_depth_out;
  logic [STENCIL_WORD_W-1:0] c_stencil_out;

  assign c_depth_in = c_depth_bypass ? w_depth_word : c_depth_word;
  assign c_stencil_in = c_stencil_bypass ? w_stencil_word : c_stencil_word;
  assign c_stencil_half = c_pos[1] ? c_stencil_in[63:32] : c_stencil_in[31:0];

  zsc_bank_depth_test u_depth_test (
    .func(c_depth_func),
    .depth(c_depth),
    .stored(c_depth_in),
    .pass(c_depth_pass)
  );

  zsc_bank_stencil_unit u_stencil_unit (
    .enable(c_stencil),
    .face(c_face),
    .sref(c_sref),
    .mask(c_mask),
    .depth_pass(c_depth_pass),
    .stored(c_stencil_half),
    .stencil_pass(c_stencil_pass),
    .updated(c_stencil_updated)
  );

  assign c_pass = c_mask & c_stencil_pass & c_depth_pass;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (c_pass[i] && c_depth_enable) begin
        c_depth_out[32*i +: 32] = c_depth[32*i +: 32];
      end else begin
        c_depth_out[32*i +: 32] = c_depth_in[32*i +: 32];
      end
    end
  end

  assign c_stencil_out = c_pos[1] ? {c_stencil_updated, c_stencil_in[31:0]}
                                       : {c_stencil_in[63:32], c_stencil_updated};

  // stage W: result pins and sram writes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_dslot <= '0;
      w_sslot <= '0;
      w_pos <= '0;
      w_stencil <= 1'b0;
      w_depth_we <= 1'b0;
      w_stencil_we <= 1'b0;
      res_valid <= 1'b0;
      res_pipe <= '0;
      res_tag <= '0;
      res_mask <= '0;
    end else begin
      w_valid <= c_valid;
      res_valid <= c_valid;
      if (c_valid) begin
        w_dslot <= c_dslot;
        w_sslot <= c_sslot;
        w_pos <= c_pos;
        w_stencil <= c_stencil;
        w_depth_we <= c_depth_write && (|c_pass);
        w_stencil_we <= c_stencil_write;
        res_pipe <= c_pipe;
        res_tag <= c_tag;
        res_mask <= c_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      w_depth_word <= c_depth_out;
      w_stencil_word <= c_stencil_out;
    end
  end

  assign depth_write[0] = w_valid && w_depth_we && !w_pos[0];
  assign depth_write[1] = w_valid && w_depth_we && w_pos[0];
  assign depth_write_addr = {w_dslot, w_pos[3], w_pos[1], w_pos[2]};
  assign depth_write_data = w_depth_word;
  assign stencil_write[0] = w_valid && w_stencil_we && !w_pos[0];
  assign stencil_write[1] = w_valid && w_stencil_we && w_pos[0];
  assign stencil_write_addr = {w_sslot, w_pos[3], w_pos[2]};
  assign stencil_write_data = w_stencil_word;
  assign depth_dirty = w_valid && w_depth_we;
  assign depth_dirty_slot = w_dslot;
  assign stencil_dirty = w_valid && w_stencil_we;
  assign stencil_dirty_slot = w_sslot;

  // writes that R, D and C may still make
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      depth_inflight[p] = 2'(r_valid && r_depth_write && r_quad.pos[0] == p[0])
                          + 2'(d_valid && d_depth_write && d_quad.pos[0] == p[0])
                          + 2'(c_valid && c_depth_write && c_pos[0] == p[0]);
      stencil_inflight[p] = 2'(r_valid && r_stencil_write && r_quad.pos[0] == p[0])
                            + 2'(d_valid && d_stencil_write && d_quad.pos[0] == p[0])
                            + 2'(c_valid && c_stencil_write && c_pos[0] == p[0]);
    end
  end

  // slot locks
  always_comb begin
    depth_lock = '0;
    stencil_lock = '0;
    if (r_valid) begin
      depth_lock = depth_lock | slot_onehot(r_dslot);
      stencil_lock = stencil_lock | slot_onehot(r_sslot);
    end
    if (d_valid) begin
      depth_lock = depth_lock | slot_onehot(d_dslot);
      stencil_lock = stencil_lock | slot_onehot(d_sslot);
    end
    if (c_valid) begin
      depth_lock = depth_lock | slot_onehot(c_dslot);
      stencil_lock = stencil_lock | slot_onehot(c_sslot);
    end
    if (w_valid) begin
      depth_lock = depth_lock | slot_onehot(w_dslot);
      stencil_lock = stencil_lock | slot_onehot(w_sslot);
    end
  end

endmodule
