// Sticky fault status and the registered fault pins. Each partition's fault
// register feeds the status register directly and the masked ORs are
// registered once more on the pins, so a mismatch reaches flt_lockstep two
// cycles after the partition's flt_mismatch. A clear acts only in the first
// core cycle of the two-cycle W1C pulse, so a fault in its second cycle is kept.
module lsc_faults (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fault_set,
  input  logic [15:0] fault_clear,
  input  logic [15:0] fault_mask,
  output logic [15:0] fault_status,
  output logic        flt_lockstep,
  output logic        flt_check
);

  // Bits 4:0 are the copy mismatches, 15:5 the checks and the deadline
  logic [15:0] clear_seen;
  logic [15:0] clear_first;
  logic [15:0] active;

  assign clear_first = fault_clear & ~clear_seen;
  assign active = fault_status & ~fault_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 16'd0;
      fault_status <= 16'd0;
      flt_lockstep <= 1'b0;
      flt_check <= 1'b0;
    end else begin
      clear_seen <= fault_clear;
      fault_status <= (fault_status & ~clear_first) | fault_set;
      flt_lockstep <= |active[4:0];
      flt_check <= |active[15:5];
    end
  end

endmodule
