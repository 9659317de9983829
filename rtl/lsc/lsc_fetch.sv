// Energy fetch for DCK. A request is registered and passed to the slice it
// names, whose four 16-bit beats are shifted in low part first. The beat that
// completes the word also raises energy_valid, so DCK sees the 64-bit energy
// at most nine cycles after its request.
module lsc_fetch (
  input  logic             clk,
  input  logic             rst_n,

  // DCK side
  input  logic             request,
  input  logic [1:0]       request_slice,
  input  logic [7:0]       request_bin,
  input  logic             request_set,
  output logic             energy_valid,
  output logic [63:0]      energy,

  // Slice side
  output logic [3:0]       slice_req,
  output logic [7:0]       slice_bin,
  output logic             slice_set,
  input  logic [3:0]       slice_valid,
  input  logic [3:0][15:0] slice_data
);

  logic        beat_valid;
  logic [15:0] beat;
  logic [1:0]  beat_count;

  // Request to one slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req <= 4'd0;
      slice_bin <= 8'd0;
      slice_set <= 1'b0;
    end else begin
      slice_req <= request ? (4'd1 << request_slice) : 4'd0;
      if (request) begin
        slice_bin <= request_bin;
        slice_set <= request_set;
      end
    end
  end

  // Beats from whichever slice answers
  always_comb begin
    beat_valid = |slice_valid;
    beat = 16'd0;
    for (int k = 0; k < 4; k++) begin
      beat = beat | (slice_data[k] & {16{slice_valid[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= beat_valid & (beat_count == 2'd3);
      if (beat_valid) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      energy <= {beat, energy[63:16]};
    end
  end

endmodule
