// Tap capture, copy A alignment and the copy compare.
// Both copies are registered straight from the ports, and copy A passes two
// more registers so that both copies of a beat meet in the same cycle. The
// compare register then holds the OR of the differing valids, and of the
// differing markers and data bits of each side that either copy marks valid.
module lsc_tap_compare
  import lsc_pkg::side_t;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  inj_mismatch,
  input  side_t a_in,
  input  side_t a_out,
  input  side_t b_in,
  input  side_t b_out,
  output side_t al_a_in,
  output side_t al_a_out,
  output side_t al_b_in,
  output side_t al_b_out,
  output logic  mismatch
);

  side_t tap_a_in;
  side_t tap_a_out;
  side_t hold_a_in;
  side_t hold_a_out;
  logic  valid_diff;
  logic  beat_diff_in;
  logic  beat_diff_out;

  // Tap and alignment registers
  // These have no reset. They load in every cycle, also during reset, so copy
  // A's alignment registers are full when reset ends. A cleared copy A valid
  // would meet copy B's first live beats and raise a false mismatch.
  always_ff @(posedge clk) begin
    tap_a_in <= a_in;
    tap_a_out <= a_out;
    hold_a_in <= tap_a_in;
    hold_a_out <= tap_a_out;
    al_a_in <= hold_a_in;
    al_a_out <= hold_a_out;
    al_b_in <= b_in;
    al_b_out <= b_out;
  end

  // Compare
  // Markers and data of a side count only while either copy marks it valid,
  // because engine registers may hold any value between beats.
  assign valid_diff = (al_a_in.valid ^ al_b_in.valid) | (al_a_out.valid ^ al_b_out.valid);
  assign beat_diff_in = (al_a_in.valid | al_b_in.valid)
                      & ((al_a_in.sof ^ al_b_in.sof)
                       | (al_a_in.soc ^ al_b_in.soc)
                       | (|(al_a_in.data ^ al_b_in.data)));
  assign beat_diff_out = (al_a_out.valid | al_b_out.valid)
                       & ((al_a_out.sof ^ al_b_out.sof)
                        | (al_a_out.soc ^ al_b_out.soc)
                        | (|(al_a_out.data ^ al_b_out.data)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= inj_mismatch | valid_diff | beat_diff_in | beat_diff_out;
    end
  end

endmodule
