// Parseval sums of one copy: input and output chirp energies and the input queue.
// Each input chirp's energy is queued, four deep, with a flag for a frame's
// first chirp, and the end of each output chirp takes the oldest one. An output
// sof makes the queue drop entries until a flagged one is at its head, and the
// frame gets no verdicts if none has come by the end of its first chirp.
module rck_parseval_acc
  import lsc_pkg::SQ_WIDTH;
  import lsc_pkg::SUM_WIDTH;
  import lsc_pkg::side_t;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  side_t                side_in,
  input  side_t                side_out,

  // Output-side sample energies for the banks
  output logic [2*SQ_WIDTH:0]  energy_even,
  output logic [2*SQ_WIDTH:0]  energy_odd,

  // One check per output chirp of an aligned frame
  output logic                 check,
  output logic                 missing,
  output logic [SUM_WIDTH-1:0] energy_in,
  output logic [SUM_WIDTH-1:0] energy_out,
  output logic [9:0]           chirp
);

  localparam int DEPTH = 4;

  logic                 push;
  logic [SUM_WIDTH-1:0] sum_in;
  logic [9:0]           chirp_in;
  logic                 restart;
  logic                 pop;
  logic [SUM_WIDTH-1:0] queue [DEPTH];
  logic [DEPTH-1:0]     first;
  logic [DEPTH-1:0]     level;
  logic [DEPTH-1:0]     head;
  logic [DEPTH-1:0]     second;
  logic                 stored;
  logic                 head_flag;
  logic [SUM_WIDTH-1:0] stored_energy;
  logic                 head_valid;
  logic                 head_first;
  logic [SUM_WIDTH-1:0] head_energy;
  logic                 seek;
  logic                 aligned;
  logic                 found;
  logic                 discard;
  logic                 take;
  logic                 remove;
  logic                 grow;
  logic                 shrink;
  logic                 dropped;
  logic                 push_clk;
  logic                 take_clk;

  // Input side, whose sample energies and strobes other than done are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  rck_parseval_sum u_sum_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat        (side_in),
    .energy_even (),
    .energy_odd  (),
    .restart     (),
    .last        (),
    .done        (push),
    .sum         (sum_in),
    .chirp       (chirp_in)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Output side, whose check is registered here
  /* verilator lint_off PINCONNECTEMPTY */
  rck_parseval_sum u_sum_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat        (side_out),
    .energy_even (energy_even),
    .energy_odd  (energy_odd),
    .restart     (restart),
    .last        (pop),
    .done        (),
    .sum         (energy_out),
    .chirp       (chirp)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Queue, newest in entry 0
  lsc_icg u_gate_push (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    queue[0] <= sum_in;
    first[0] <= chirp_in == 10'd0;
    for (int i = 1; i < DEPTH; i++) begin
      queue[i] <= queue[i-1];
      first[i] <= first[i-1];
    end
  end

  // Head of the queue
  // The fill level is a thermometer code (level[i] while more than i entries
  // are stored), so that the head and the entry behind it are one-hot selects.
  // An input chirp that ends in the cycle of the pop is taken straight from
  // its sum, because an output chirp may end one cycle after its input chirp.
  assign stored = level[0];
  assign head = level & ~(level >> 1);
  assign second = (level >> 1) & ~(level >> 2);
  assign head_valid = stored | push;
  assign head_first = stored ? head_flag : (chirp_in == 10'd0);

  always_comb begin
    stored_energy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_energy = stored_energy | (queue[i] & {SUM_WIDTH{head[i]}});
    end
  end

  assign head_energy = stored ? stored_energy : sum_in;

  // Frame alignment
  assign found = seek & head_valid & head_first;
  assign discard = seek & head_valid & ~head_first;
  assign take = pop & (aligned | found);
  assign remove = discard | (take & head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seek <= 1'b0;
      aligned <= 1'b0;
    end else begin
      if (restart) begin
        seek <= 1'b1;
        aligned <= 1'b0;
      end else if (found) begin
        seek <= 1'b0;
        aligned <= 1'b1;
      end else if (seek & pop) begin
        seek <= 1'b0;
      end
    end
  end

  // Fill level
  // A push into a full queue shifts the oldest entry out, and the level stays.
  assign grow = push & ~remove;
  assign shrink = remove & ~push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      dropped <= 1'b0;
    end else begin
      if (grow) begin
        level <= {level[DEPTH-2:0], 1'b1};
      end else if (shrink) begin
        level <= level >> 1;
      end
      if (grow & level[DEPTH-1]) begin
        dropped <= 1'b1;
      end else if (take) begin
        dropped <= 1'b0;
      end
    end
  end

  // The head's flag is kept in a register of its own, equal to the flag of
  // the head entry, so that the fill level does not loop through the head
  // select within one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_flag <= 1'b0;
    end else if (level[1] & (remove | (grow & level[DEPTH-1]))) begin
      head_flag <= |(first & second);
    end else if (~stored | remove) begin
      head_flag <= push & (chirp_in == 10'd0);
    end
  end

  // Check
  lsc_icg u_gate_take (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    energy_in <= head_energy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      missing <= 1'b0;
    end else begin
      check <= take;
      if (take) begin
        missing <= ~head_valid | dropped;
      end
    end
  end

endmodule
