// Cube read bus pass-through, two dsp_clk stages each way and no reset
module lsc_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic         in_credit,
  output logic [511:0] out_data,
  output logic         out_valid,
  input  logic         out_credit
);

  logic         first_clk;
  logic         second_clk;
  logic [511:0] first_data;
  logic         first_valid;
  logic         first_credit;

  // Data stages load only with the valid of their own word
  lsc_icg u_icg_first (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  lsc_icg u_icg_second (
    .clk     (clk),
    .en      (first_valid),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

  // Valid north to south, credit south to north
  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    out_valid <= first_valid;
    first_credit <= out_credit;
    in_credit <= first_credit;
  end

endmodule
