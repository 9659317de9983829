// Doppler energy check. For each slice and range bin we sum the Doppler bin
// energy of its four columns per copy (E_dop) and fetch the range energy of
// the same slice and bin from the expected set at the group's first beat. The
// fetched word is multiplied by the set's chirp count N and turned into two
// limits, so the verdict after the fourth column is two compares per copy.
module dck_energy
  import lsc_pkg::SQ_WIDTH;
  import lsc_pkg::SQ_LATENCY;
  import lsc_pkg::SUM_WIDTH;
(
  input  logic        clk,
  input  logic        rst_n,

  // Doppler bins of both copies, and copy A's tracking
  input  logic [63:0] data_a,
  input  logic [63:0] data_b,
  input  logic        beat,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic        column_first,
  input  logic        column_last,
  input  logic [11:0] column,

  // Expected set
  input  logic        expected_set,
  input  logic        expected_ready,
  input  logic [8:0]  expected_chirps,
  output logic        check_end,
  output logic        check_done,

  // Range energy fetch
  output logic        fetch_req,
  output logic [1:0]  fetch_slice,
  output logic [7:0]  fetch_bin,
  output logic        fetch_set,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_energy,

  // Verdicts
  input  logic [4:0]  cfg_win,
  input  logic        inj_energy_a,
  input  logic        inj_energy_b,
  output logic        flt_energy_a,
  output logic        flt_energy_b
);

  localparam int ENERGY_WIDTH = 2 * SQ_WIDTH + 1;
  localparam int PART_WIDTH = 64 + 3;
  localparam int PRODUCT_WIDTH = 64 + 9;
  localparam int LIMIT_WIDTH = PRODUCT_WIDTH + 1;
  localparam int PAD_WIDTH = LIMIT_WIDTH - SUM_WIDTH - 8;

  // Frame decision
  logic checked;
  logic checking;

  assign checking = frame_first ? expected_ready : checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b0;
    end else if (beat & frame_first) begin
      checked <= expected_ready;
    end else if (frame_last) begin
      checked <= 1'b0;
    end
  end

  assign check_end = frame_last & checked;

  // Fetch at the first beat of each group
  logic       request;
  logic [8:0] request_chirps;

  assign request = beat & column_first & (column[1:0] == 2'd0) & checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req <= 1'b0;
      fetch_slice <= 2'd0;
      fetch_bin <= 8'd0;
      fetch_set <= 1'b0;
    end else begin
      fetch_req <= request;
      if (request) begin
        fetch_slice <= column[3:2];
        fetch_bin <= column[11:4];
        fetch_set <= expected_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      request_chirps <= expected_chirps;
    end
  end

  // N * E_rng and the two limits
  // The answer comes many cycles before the group's verdict, so the limits
  // take five short stages. The shift is split by the window's upper and lower
  // bits to keep the select fan-out off the longest path.
  logic [4:0]               limit_step;
  logic [63:0]              range_energy;
  logic [PART_WIDTH-1:0]    part0;
  logic [PART_WIDTH-1:0]    part1;
  logic [PART_WIDTH-1:0]    part2;
  logic [PRODUCT_WIDTH-1:0] product;
  logic [PRODUCT_WIDTH-1:0] coarse;
  logic [PRODUCT_WIDTH-1:0] bound;
  logic [LIMIT_WIDTH-1:0]   upper;
  logic [PRODUCT_WIDTH-1:0] lower;
  logic                     limits_valid;
  logic                     verdict;
  logic [4:0]               window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_step <= 5'd0;
    end else begin
      limit_step <= {limit_step[3:0], fetch_valid};
    end
  end

  // The window comes from the register block, so it is registered here first
  always_ff @(posedge clk) begin
    window <= cfg_win;
  end

  always_ff @(posedge clk) begin
    range_energy <= fetch_energy;
    if (limit_step[0]) begin
      part0 <= {3'd0, range_energy} * {64'd0, request_chirps[2:0]};
      part1 <= {3'd0, range_energy} * {64'd0, request_chirps[5:3]};
      part2 <= {3'd0, range_energy} * {64'd0, request_chirps[8:6]};
    end
    if (limit_step[1]) begin
      product <= {6'd0, part0} + {3'd0, part1, 3'd0} + {part2, 6'd0};
    end
    if (limit_step[2]) begin
      coarse <= product >> {window[4:3], 3'd0};
    end
    if (limit_step[3]) begin
      bound <= coarse >> window[2:0];
    end
    if (limit_step[4]) begin
      upper <= {1'b0, product} + {1'b0, bound};
      lower <= product - bound;
    end
  end

  // A group whose fetch has not come back by its verdict fails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limits_valid <= 1'b0;
    end else if (limit_step[4]) begin
      limits_valid <= 1'b1;
    end else if (verdict) begin
      limits_valid <= 1'b0;
    end
  end

  // Squarers
  logic [ENERGY_WIDTH-1:0] energy_a0;
  logic [ENERGY_WIDTH-1:0] energy_a1;
  logic [ENERGY_WIDTH-1:0] energy_b0;
  logic [ENERGY_WIDTH-1:0] energy_b1;

  lsc_csquare u_square_a0 (
    .clk    (clk),
    .sample (data_a[31:0]),
    .energy (energy_a0)
  );

  lsc_csquare u_square_a1 (
    .clk    (clk),
    .sample (data_a[63:32]),
    .energy (energy_a1)
  );

  lsc_csquare u_square_b0 (
    .clk    (clk),
    .sample (data_b[31:0]),
    .energy (energy_b0)
  );

  lsc_csquare u_square_b1 (
    .clk    (clk),
    .sample (data_b[63:32]),
    .energy (energy_b1)
  );

  // Group flags, delayed to meet the beat pair sums
  logic [SQ_LATENCY-1:0] delay_beat;
  logic [SQ_LATENCY-1:0] delay_first;
  logic [SQ_LATENCY-1:0] delay_last;
  logic [SQ_LATENCY-1:0] delay_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_beat <= '0;
      delay_first <= '0;
      delay_last <= '0;
      delay_end <= '0;
    end else begin
      delay_beat <= {delay_beat[SQ_LATENCY-2:0], beat};
      delay_first <= {delay_first[SQ_LATENCY-2:0], beat & column_first & (column[1:0] == 2'd0)};
      delay_last <= {delay_last[SQ_LATENCY-2:0], column_last & (column[1:0] == 2'd3) & checking};
      delay_end <= {delay_end[SQ_LATENCY-2:0], check_end};
    end
  end

  // E_dop per copy
  logic [ENERGY_WIDTH:0] pair_a;
  logic [ENERGY_WIDTH:0] pair_b;
  logic [SUM_WIDTH-1:0]  sum_a;
  logic [SUM_WIDTH-1:0]  sum_b;

  always_ff @(posedge clk) begin
    pair_a <= {1'b0, energy_a0} + {1'b0, energy_a1};
    pair_b <= {1'b0, energy_b0} + {1'b0, energy_b1};
  end

  always_ff @(posedge clk) begin
    if (delay_beat[SQ_LATENCY-1]) begin
      if (delay_first[SQ_LATENCY-1]) begin
        sum_a <= SUM_WIDTH'(pair_a);
        sum_b <= SUM_WIDTH'(pair_b);
      end else begin
        sum_a <= sum_a + SUM_WIDTH'(pair_a);
        sum_b <= sum_b + SUM_WIDTH'(pair_b);
      end
    end
  end

  // The frame's end is reported with its last verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict <= 1'b0;
      check_done <= 1'b0;
    end else begin
      verdict <= delay_last[SQ_LATENCY-1];
      check_done <= delay_end[SQ_LATENCY-1];
    end
  end

  // Verdict, |(E_dop << 8) - N * E_rng| > (N * E_rng) >> cfg_win
  logic [LIMIT_WIDTH-1:0] scaled_a;
  logic [LIMIT_WIDTH-1:0] scaled_b;
  logic                   outside_a;
  logic                   outside_b;

  assign scaled_a = {{PAD_WIDTH{1'b0}}, sum_a, 8'd0};
  assign scaled_b = {{PAD_WIDTH{1'b0}}, sum_b, 8'd0};
  assign outside_a = (scaled_a > upper) | (scaled_a < {1'b0, lower});
  assign outside_b = (scaled_b > upper) | (scaled_b < {1'b0, lower});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_energy_a <= 1'b0;
      flt_energy_b <= 1'b0;
    end else begin
      flt_energy_a <= verdict & (outside_a | ~limits_valid | inj_energy_a);
      flt_energy_b <= verdict & (outside_b | ~limits_valid | inj_energy_b);
    end
  end

endmodule
