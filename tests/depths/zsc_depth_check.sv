`ifndef EXPECTED_WAIT_DEPTH
`define EXPECTED_WAIT_DEPTH zsc_pkg::WAIT_DEPTH
`endif

module zsc_depth_check #(
  parameter string PLACE = "",
  parameter int VALUE = 0,
  parameter int EXPECTED = 0
) ();

  if (VALUE != EXPECTED) begin : g_wrong
    $error("%s is %0d, WAIT_DEPTH %0d gives %0d", PLACE, VALUE, `EXPECTED_WAIT_DEPTH, EXPECTED);
  end else begin : g_right
    $info("%s is %0d", PLACE, VALUE);
  end

endmodule

// bank
bind zsc_bank zsc_depth_check #(
  .PLACE("bank sb_park_entry width"),
  .VALUE($bits(sb_park_entry)),
  .EXPECTED($clog2(`EXPECTED_WAIT_DEPTH))
) u_park_entry_check ();

bind zsc_bank zsc_depth_check #(
  .PLACE("bank sb_release_entry width"),
  .VALUE($bits(sb_release_entry)),
  .EXPECTED($clog2(`EXPECTED_WAIT_DEPTH))
) u_release_entry_check ();

bind zsc_bank_wait_queue zsc_depth_check #(
  .PLACE("bank wait queue depth"),
  .VALUE($bits(valid)),
  .EXPECTED(`EXPECTED_WAIT_DEPTH)
) u_entries_check ();

bind zsc_bank_release zsc_depth_check #(
  .PLACE("bank release queue depth"),
  .VALUE($bits(fifo) / $bits(head_entry)),
  .EXPECTED(`EXPECTED_WAIT_DEPTH)
) u_entries_check ();

// scoreboard
bind zsc_scoreboard zsc_depth_check #(
  .PLACE("scoreboard park_entry width"),
  .VALUE($bits(park_entry)),
  .EXPECTED(zsc_pkg::BANKS * $clog2(`EXPECTED_WAIT_DEPTH))
) u_park_entry_check ();

bind zsc_scoreboard zsc_depth_check #(
  .PLACE("scoreboard release_entry width"),
  .VALUE($bits(release_entry)),
  .EXPECTED(zsc_pkg::BANKS * $clog2(`EXPECTED_WAIT_DEPTH))
) u_release_entry_check ();

bind zsc_scoreboard zsc_depth_check #(
  .PLACE("scoreboard entry count"),
  .VALUE($bits(live_q)),
  .EXPECTED(zsc_pkg::BANKS * `EXPECTED_WAIT_DEPTH)
) u_entries_check ();

// nets between them
bind zsc_top zsc_depth_check #(
  .PLACE("top sb_park_entry width"),
  .VALUE($bits(sb_park_entry)),
  .EXPECTED(zsc_pkg::BANKS * $clog2(`EXPECTED_WAIT_DEPTH))
) u_park_entry_check ();

bind zsc_top zsc_depth_check #(
  .PLACE("top sb_release_entry width"),
  .VALUE($bits(sb_release_entry)),
  .EXPECTED(zsc_pkg::BANKS * $clog2(`EXPECTED_WAIT_DEPTH))
) u_release_entry_check ();
