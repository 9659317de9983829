// Chirp energy of one side of one copy.
// A chirp is 512 valid beats from a soc, and its two samples per beat are
// squared and summed over the chirp. After reset the side waits for a sof, and
// from then on it numbers the chirps of each frame from 0 at the frame's sof.
// The sof and the end of each chirp leave through the squarers' delay, so that
// they keep their order with the sums.
module rck_parseval_sum
  import lsc_pkg::SQ_WIDTH;
  import lsc_pkg::SQ_LATENCY;
  import lsc_pkg::SUM_WIDTH;
  import lsc_pkg::side_t;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  side_t                beat,

  // Per-sample energies, SQ_LATENCY cycles after the beat
  output logic [2*SQ_WIDTH:0]  energy_even,
  output logic [2*SQ_WIDTH:0]  energy_odd,

  // Frame start, in step with last
  output logic                 restart,

  // End of chirp: last one cycle before done, sum and chirp index valid with done
  output logic                 last,
  output logic                 done,
  output logic [SUM_WIDTH-1:0] sum,
  output logic [9:0]           chirp
);

  logic                  armed;
  logic                  in_chirp;
  logic [8:0]            beat_count;
  logic [9:0]            chirp_count;
  logic                  chirp_start;
  logic                  take;
  logic [8:0]            index;
  logic                  chirp_end;
  logic [SQ_LATENCY:0]   take_delay;
  logic [SQ_LATENCY:0]   first_delay;
  logic [SQ_LATENCY:0]   last_delay;
  logic [SQ_LATENCY:0]   frame_delay;
  logic [2*SQ_WIDTH+1:0] beat_energy;
  logic                  beat_clk;
  logic                  sum_clk;

  // Chirp tracking
  assign chirp_start = beat.valid & beat.soc & (armed | beat.sof);
  assign take = chirp_start | (beat.valid & in_chirp);
  assign index = chirp_start ? 9'd0 : beat_count;
  assign chirp_end = take & (index == 9'd511);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      in_chirp <= 1'b0;
      beat_count <= 9'd0;
      chirp_count <= 10'd0;
    end else begin
      if (beat.valid & beat.sof) begin
        armed <= 1'b1;
      end
      if (chirp_start) begin
        in_chirp <= 1'b1;
      end else if (chirp_end) begin
        in_chirp <= 1'b0;
      end
      if (take) begin
        beat_count <= index + 9'd1;
      end
      // The chirp count stops at 1023, so that a long run of chirps without a
      // sof never shows index 0, which marks a frame's first chirp.
      if (chirp_start & beat.sof) begin
        chirp_count <= 10'd0;
      end else if (chirp_start & (chirp_count != 10'd1023)) begin
        chirp_count <= chirp_count + 10'd1;
      end
    end
  end

  // Index of the chirp that ended
  always_ff @(posedge clk) begin
    if (chirp_end) begin
      chirp <= chirp_count;
    end
  end

  // Squarers
  lsc_csquare u_square_even (
    .clk    (clk),
    .sample (beat.data[31:0]),
    .energy (energy_even)
  );

  lsc_csquare u_square_odd (
    .clk    (clk),
    .sample (beat.data[63:32]),
    .energy (energy_odd)
  );

  // Beat flags, aligned with the squarer outputs and the beat sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_delay <= '0;
      first_delay <= '0;
      last_delay <= '0;
      frame_delay <= '0;
    end else begin
      take_delay <= {take_delay[SQ_LATENCY-1:0], take};
      first_delay <= {first_delay[SQ_LATENCY-1:0], chirp_start};
      last_delay <= {last_delay[SQ_LATENCY-1:0], chirp_end};
      frame_delay <= {frame_delay[SQ_LATENCY-1:0], chirp_start & beat.sof};
    end
  end

  // Beat sum and chirp sum
  lsc_icg u_gate_beat (
    .clk     (clk),
    .en      (take_delay[SQ_LATENCY-1]),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  lsc_icg u_gate_sum (
    .clk     (clk),
    .en      (take_delay[SQ_LATENCY]),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_energy <= {1'b0, energy_even} + {1'b0, energy_odd};
  end

  always_ff @(posedge sum_clk) begin
    sum <= (first_delay[SQ_LATENCY] ? '0 : sum) + SUM_WIDTH'(beat_energy);
  end

  assign last = last_delay[SQ_LATENCY];
  assign restart = frame_delay[SQ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last;
    end
  end

endmodule
