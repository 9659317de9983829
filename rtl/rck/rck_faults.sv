// Fault and verdict output registers
module rck_faults (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mismatch,
  input  logic       check_a,
  input  logic       check_b,
  input  logic       missing_a,
  input  logic       missing_b,
  input  logic [9:0] chirp,
  input  logic       fail_a,
  input  logic       fail_b,
  input  logic       inj_parseval_a,
  input  logic       inj_parseval_b,
  output logic       flt_mismatch,
  output logic       flt_parseval_a,
  output logic       flt_parseval_b,
  output logic       verdict,
  output logic [9:0] verdict_chirp
);

  localparam int COMPARE_LATENCY = 2;

  logic [COMPARE_LATENCY-1:0] check_delay_a;
  logic [COMPARE_LATENCY-1:0] check_delay_b;
  logic [COMPARE_LATENCY-1:0] missing_delay_a;
  logic [COMPARE_LATENCY-1:0] missing_delay_b;
  logic                       verdict_a;
  logic                       verdict_b;

  // Checks, aligned with the compare result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_delay_a <= '0;
      check_delay_b <= '0;
      missing_delay_a <= '0;
      missing_delay_b <= '0;
    end else begin
      check_delay_a <= {check_delay_a[COMPARE_LATENCY-2:0], check_a};
      check_delay_b <= {check_delay_b[COMPARE_LATENCY-2:0], check_b};
      missing_delay_a <= {missing_delay_a[COMPARE_LATENCY-2:0], missing_a};
      missing_delay_b <= {missing_delay_b[COMPARE_LATENCY-2:0], missing_b};
    end
  end

  assign verdict_a = check_delay_a[COMPARE_LATENCY-1];
  assign verdict_b = check_delay_b[COMPARE_LATENCY-1];

  // Fault outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_mismatch <= 1'b0;
      flt_parseval_a <= 1'b0;
      flt_parseval_b <= 1'b0;
    end else begin
      flt_mismatch <= mismatch;
      flt_parseval_a <= verdict_a & (fail_a | missing_delay_a[COMPARE_LATENCY-1] | inj_parseval_a);
      flt_parseval_b <= verdict_b & (fail_b | missing_delay_b[COMPARE_LATENCY-1] | inj_parseval_b);
    end
  end

  // Verdict strobe and chirp index
  // The index comes from copy A's output side and holds until that side's
  // next chirp ends, 512 beats later, so it needs no delay here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict <= 1'b0;
      verdict_chirp <= 10'd0;
    end else begin
      verdict <= verdict_a | verdict_b;
      if (verdict_a | verdict_b) begin
        verdict_chirp <= chirp;
      end
    end
  end

endmodule
