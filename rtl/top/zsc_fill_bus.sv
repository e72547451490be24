module zsc_fill_bus
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // beats from the codec
  input  logic codec_valid,
  input  logic codec_plane,
  input  logic [1:0] codec_bank,
  input  logic [SLOT_W-1:0] codec_slot,
  input  logic [2:0] codec_beat,
  input  logic [BEAT_W-1:0] codec_data,

  // beats to the banks
  output logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_plane,
  output logic [BANKS-1:0][SLOT_W-1:0] bank_slot,
  output logic [BANKS-1:0][2:0] bank_beat,
  output logic [BANKS-1:0][BEAT_W-1:0] bank_data
);

  logic [BANKS-1:0] valid_q;
  logic plane_q;
  logic [SLOT_W-1:0] slot_q;
  logic [2:0] beat_q;
  logic [BEAT_W-1:0] data_q;

  // Only the addressed bank sees a valid beat, the rest of the bus is shared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        valid_q[b] <= codec_valid & (codec_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    plane_q <= codec_plane;
    slot_q <= codec_slot;
    beat_q <= codec_beat;
    data_q <= codec_data;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = valid_q[b];
      bank_plane[b] = plane_q;
      bank_slot[b] = slot_q;
      bank_beat[b] = beat_q;
      bank_data[b] = data_q;
    end
  end

endmodule
