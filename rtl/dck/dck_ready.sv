// Ready flags of the two range bank sets and the set that DCK checks next
module dck_ready (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] rng_done,
  input  logic [3:0] rng_set,
  input  logic [8:0] rng_chirps,
  input  logic       check_end,
  input  logic       check_done,
  output logic       expected_set,
  output logic       expected_ready,
  output logic [8:0] expected_chirps,
  output logic [1:0] set_ready,
  output logic       dop_done,
  output logic       dop_set
);

  logic [1:0][3:0] flags;
  logic [1:0][8:0] chirps;

  // Slice flags
  // The flags of a set are cleared with dop_done, after the last verdict of
  // its frame. A completion that meets the clear can only come from a slice
  // that breaks the frame order, and it is kept, because the set then holds
  // the data of that newer range frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          if (rng_done[k] & (rng_set[k] == s[0])) begin
            flags[s][k] <= 1'b1;
          end else if (check_done & (dop_set == s[0])) begin
            flags[s][k] <= 1'b0;
          end
        end
      end
    end
  end

  // Chirp count per set, from slice 0
  always_ff @(posedge clk) begin
    if (rng_done[0]) begin
      chirps[rng_set[0]] <= rng_chirps;
    end
  end

  // Expected set and the end of its check
  // The expected set toggles at the frame's last beat, a few cycles before
  // dop_done, so that a frame which starts right behind it is judged on the
  // other set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_set <= 1'b0;
      set_ready <= 2'b00;
      dop_done <= 1'b0;
      dop_set <= 1'b0;
    end else begin
      if (check_end) begin
        expected_set <= ~expected_set;
        dop_set <= expected_set;
      end
      set_ready <= {&flags[1], &flags[0]};
      dop_done <= check_done;
    end
  end

  assign expected_ready = &flags[expected_set];
  assign expected_chirps = chirps[expected_set];

endmodule
