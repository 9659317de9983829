// Chirp index within the frame, from slice 0's copy A input side
module lsc_chirp_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       chirp_start,
  output logic [9:0] chirp_index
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

endmodule
