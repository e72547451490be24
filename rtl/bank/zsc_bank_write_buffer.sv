module zsc_bank_write_buffer
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
#(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  // port users, highest priority first
  input  logic fill_en,
  input  logic [ADDR_W-1:0] fill_addr,
  input  logic [DATA_W-1:0] fill_data,
  input  logic evict_en,
  input  logic [ADDR_W-1:0] evict_addr,
  input  logic read_en,
  input  logic [ADDR_W-1:0] read_addr,
  input  logic write_en,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [DATA_W-1:0] write_data,

  // bypass for the quad in D
  input  logic [ADDR_W-1:0] lookup_addr,
  output logic lookup_hit,
  output logic [DATA_W-1:0] lookup_data,

  output logic [1:0] occupancy_next,
  output logic [SLOTS-1:0] slot_busy,

  // sram port
  output logic sram_ce,
  output logic sram_we,
  output logic [ADDR_W-1:0] sram_addr,
  output logic [DATA_W-1:0] sram_wdata
);

  logic [BUFFER_DEPTH-1:0] valid;
  logic [BUFFER_DEPTH-1:0][ADDR_W-1:0] addr;
  logic [BUFFER_DEPTH-1:0][DATA_W-1:0] data;
  logic port_taken;
  logic drain;
  logic direct;
  logic push;
  logic [BUFFER_DEPTH-1:0] kept;
  logic [BUFFER_DEPTH-1:0] write_here;

  // a write that meets another user of the port waits here; writes leave in order
  assign port_taken = fill_en || evict_en || read_en;
  assign drain = !port_taken && valid[0];
  assign direct = !port_taken && !valid[0] && write_en;
  assign push = write_en && !direct;

  assign kept = drain ? (valid >> 1) : valid;
  assign write_here = {BUFFER_DEPTH{push}} & ~kept & {kept[BUFFER_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= kept | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (write_here[i]) begin
        addr[i] <= write_addr;
        data[i] <= write_data;
      end else if (drain && i < BUFFER_DEPTH - 1) begin
        addr[i] <= addr[(i + 1) % BUFFER_DEPTH];
        data[i] <= data[(i + 1) % BUFFER_DEPTH];
      end
    end
  end

  always_comb begin
    occupancy_next = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      occupancy_next = occupancy_next + 2'(kept[i] | write_here[i]);
    end
  end

  // youngest matching entry
  always_comb begin
    lookup_hit = 1'b0;
    lookup_data = data[0];
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (valid[i] && addr[i] == lookup_addr) begin
        lookup_hit = 1'b1;
        lookup_data = data[i];
      end
    end
  end

  always_comb begin
    slot_busy = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (valid[i]) begin
        slot_busy = slot_busy | slot_onehot(addr[i][ADDR_W-1 -: SLOT_W]);
      end
    end
  end

  // port mux
  always_comb begin
    sram_ce = port_taken || drain || direct;
    sram_we = fill_en || (!evict_en && !read_en && (drain || direct));
    if (fill_en) begin
      sram_addr = fill_addr;
    end else if (evict_en) begin
      sram_addr = evict_addr;
    end else if (read_en) begin
      sram_addr = read_addr;
    end else if (drain) begin
      sram_addr = addr[0];
    end else begin
      sram_addr = write_addr;
    end
    if (fill_en) begin
      sram_wdata = fill_data;
    end else if (drain) begin
      sram_wdata = data[0];
    end else begin
      sram_wdata = write_data;
    end
  end

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(push && (&kept)));
      assert (!(fill_en && (evict_en || read_en)));
      assert (!(evict_en && read_en));
    end
  end

endmodule
