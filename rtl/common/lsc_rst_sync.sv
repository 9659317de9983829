// Reset synchronizer with synchronous assertion
module lsc_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_early_n
);

  logic meta_n;
  logic sync_n;
  logic stage3_n;
  logic stage4_n;

  // The only asynchronously cleared flops in the design
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Two plain stages so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    stage3_n <= sync_n;
    stage4_n <= stage3_n;
  end

  // The test bypass is a kit cell, so that the raw pin reaches the logic
  // behind test_mode alone. Synthesis built the choice as an OA222 with a
  // redundant third term of the pin and the synchronized reset, a path from
  // the pin past the synchronizer in functional mode.
  logic func_mode;

  assign func_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (func_mode),
    .B2 (stage4_n),
    .Y  (rst_n)
  );

  // Falls with the pin and rises two cycles before rst_n, for the few outputs
  // that must drop at once
  AO22x1_ASAP7_75t_R u_bypass_early (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (func_mode),
    .B2 (sync_n),
    .Y  (rst_early_n)
  );

endmodule
