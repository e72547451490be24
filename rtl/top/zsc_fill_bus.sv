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

  localparam int SIDES = 2;

  // One register stage for each half of the die, placed where the bus reaches banks 0 and 1
  // in the west and banks 2 and 3 in the east.
  logic [SIDES-1:0][1:0] valid_q;
  logic [SIDES-1:0] plane_q;
  logic [SIDES-1:0][SLOT_W-1:0] slot_q;
  logic [SIDES-1:0][2:0] beat_q;
  logic [SIDES-1:0][BEAT_W-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int side = 0; side < SIDES; side++) begin
        for (int i = 0; i < 2; i++) begin
          valid_q[side][i] <= codec_valid & (codec_bank == 2'(2 * side + i));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDES; side++) begin
      plane_q[side] <= codec_plane;
      slot_q[side] <= codec_slot;
      beat_q[side] <= codec_beat;
      data_q[side] <= codec_data;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = valid_q[b / 2][b % 2];
      bank_plane[b] = plane_q[b / 2];
      bank_slot[b] = slot_q[b / 2];
      bank_beat[b] = beat_q[b / 2];
      bank_data[b] = data_q[b / 2];
    end
  end

endmodule
