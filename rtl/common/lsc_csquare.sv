// Energy of one complex sample, re^2 + im^2 of the upper SQ_WIDTH bits.
// Each component is split into a signed upper and an unsigned lower half.
// The first stage registers the three partial products of each square, and
// the second adds all six, so that neither stage holds a full multiplier.
module lsc_csquare
  import lsc_pkg::SQ_WIDTH;
(
  input  logic                clk,
  input  logic [31:0]         sample,
  output logic [2*SQ_WIDTH:0] energy
);

  localparam int LOW = SQ_WIDTH / 2;
  localparam int HIGH = SQ_WIDTH - LOW;
  localparam int WIDTH = 2 * SQ_WIDTH + 1;

  logic signed [HIGH-1:0]     real_high;
  logic signed [HIGH-1:0]     imag_high;
  logic [LOW-1:0]             real_low;
  logic [LOW-1:0]             imag_low;
  logic signed [2*HIGH-1:0]   real_high_square_next;
  logic signed [2*HIGH-1:0]   imag_high_square_next;
  logic signed [HIGH+LOW:0]   real_cross_next;
  logic signed [HIGH+LOW:0]   imag_cross_next;
  logic [2*LOW-1:0]           real_low_square_next;
  logic [2*LOW-1:0]           imag_low_square_next;
  logic signed [2*HIGH-1:0]   real_high_square;
  logic signed [2*HIGH-1:0]   imag_high_square;
  logic signed [HIGH+LOW:0]   real_cross;
  logic signed [HIGH+LOW:0]   imag_cross;
  logic [2*LOW-1:0]           real_low_square;
  logic [2*LOW-1:0]           imag_low_square;

  // Truncation to SQ_WIDTH bits, v = high * 2^LOW + low
  assign real_high = sample[15 -: HIGH];
  assign imag_high = sample[31 -: HIGH];
  assign real_low = sample[16-SQ_WIDTH +: LOW];
  assign imag_low = sample[32-SQ_WIDTH +: LOW];

  // Partial products
  assign real_high_square_next = real_high * real_high;
  assign imag_high_square_next = imag_high * imag_high;
  assign real_cross_next = real_high * signed'({1'b0, real_low});
  assign imag_cross_next = imag_high * signed'({1'b0, imag_low});
  assign real_low_square_next = real_low * real_low;
  assign imag_low_square_next = imag_low * imag_low;

  always_ff @(posedge clk) begin
    real_high_square <= real_high_square_next;
    imag_high_square <= imag_high_square_next;
    real_cross <= real_cross_next;
    imag_cross <= imag_cross_next;
    real_low_square <= real_low_square_next;
    imag_low_square <= imag_low_square_next;
  end

  // v^2 = high^2 * 2^(2*LOW) + high * low * 2^(LOW+1) + low^2, summed for both parts
  always_ff @(posedge clk) begin
    energy <= (WIDTH'(real_high_square) << (2 * LOW))
            + (WIDTH'(real_cross) << (LOW + 1))
            + WIDTH'(real_low_square)
            + (WIDTH'(imag_high_square) << (2 * LOW))
            + (WIDTH'(imag_cross) << (LOW + 1))
            + WIDTH'(imag_low_square);
  end

endmodule
