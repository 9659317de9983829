// End-of-chirp Parseval compare, fail = |(E_out << 2) - E_in| > (E_in >> window)
module rck_parseval_cmp
  import lsc_pkg::SUM_WIDTH;
(
  input  logic                 clk,
  input  logic [SUM_WIDTH-1:0] energy_in,
  input  logic [SUM_WIDTH-1:0] energy_out,
  input  logic [4:0]           window,
  output logic                 fail
);

  localparam int WIDTH = SUM_WIDTH + 3;

  logic [WIDTH-1:0] scaled;
  logic [WIDTH-1:0] reference;
  logic [WIDTH-1:0] rise;
  logic [WIDTH-1:0] drop;
  logic [WIDTH-1:0] tolerance;
  logic [WIDTH-1:0] difference;

  // Both signs of the difference, so that no stage holds a subtract and a negate
  assign scaled = {1'b0, energy_out, 2'b00};
  assign reference = WIDTH'(energy_in);

  always_ff @(posedge clk) begin
    rise <= scaled - reference;
    drop <= reference - scaled;
    tolerance <= WIDTH'(energy_in >> window);
  end

  // Magnitude against the window
  assign difference = rise[WIDTH-1] ? drop : rise;

  always_ff @(posedge clk) begin
    fail <= difference > tolerance;
  end

endmodule
