// Frame-deadline timers, one per bank set. Timer p starts when set_ready[p]
// rises and stops at dop_done for set p. If the check has not ended DEADLINE
// cycles after the rise, expired pulses and the timer stops. A timer keeps the
// DEADLINE it started with, and DEADLINE 0 stops both timers without a fault.
module lsc_deadline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  set_ready,
  input  logic        dop_done,
  input  logic        dop_set,
  input  logic [23:0] deadline,
  output logic [1:0]  set_ready_seen,
  output logic [1:0]  running,
  output logic        expired
);

  logic [1:0][23:0] remaining;
  logic [1:0]       start;
  logic [1:0]       stop;
  logic [1:0]       late;
  logic             enabled;

  assign enabled = deadline != 24'd0;

  // remaining counts down from DEADLINE, so 1 means that time is up
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      start[p] = set_ready[p] & !set_ready_seen[p] & enabled;
      stop[p] = dop_done & (dop_set == p[0]);
      late[p] = running[p] & !stop[p] & enabled & (remaining[p] == 24'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ready_seen <= 2'b00;
      running <= 2'b00;
      remaining <= '0;
      expired <= 1'b0;
    end else begin
      set_ready_seen <= set_ready;
      expired <= |late;
      for (int p = 0; p < 2; p++) begin
        if (!running[p]) begin
          if (start[p]) begin
            running[p] <= 1'b1;
            remaining[p] <= deadline;
          end
        end else if (stop[p] || late[p] || !enabled) begin
          running[p] <= 1'b0;
        end else begin
          remaining[p] <= remaining[p] - 24'd1;
        end
      end
    end
  end

endmodule
