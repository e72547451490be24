module zsc_release_term
  import zsc_pkg::*;
(
  input  logic [SB_ENTRIES-1:0] depth_present,
  input  logic [SB_ENTRIES-1:0] stencil_present,
  input  logic [SB_ENTRIES-1:0] linked,
  output logic [SB_ENTRIES-1:0] release_ready
);

  assign release_ready = depth_present & stencil_present & ~linked;

endmodule
