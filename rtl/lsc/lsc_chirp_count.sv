// Chirp index and the slices' chirp count, both from slice 0's copy A input side
module lsc_chirp_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       chirp_start,
  input  logic [8:0] chirps,
  output logic [9:0] chirp_index,
  output logic [8:0] chirp_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_index <= 10'd0;
    end else if (frame_start) begin
      chirp_index <= 10'd0;
    end else if (chirp_start) begin
      chirp_index <= chirp_index + 10'd1;
    end
  end

  // The count also follows CHIRPS during reset, so that a slice whose first
  // cube write comes before slice 0's first frame start gets the current value
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      chirp_count <= chirps;
    end
  end

endmodule
