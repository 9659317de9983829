// Frame and chirp tracking on copy A's aligned output side.
// A frame opens at a beat with sof, latches cfg_chirps as its chirp count and
// closes with the last beat of that many chirps of 512 beats. Each accepted
// beat becomes a bank command one cycle later, and the set flips at the
// frame's last beat so that a frame that follows at once writes the other set.
module rck_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic       beat_sof,
  input  logic       beat_soc,
  input  logic [8:0] cfg_chirps,

  // CRC framing, same cycle as the beat
  output logic       accept,
  output logic       frame_first,

  // Bank command, one cycle after the beat
  output logic       bank_write,
  output logic [6:0] bank_address,
  output logic       bank_set,
  output logic       bank_overwrite,
  output logic       bank_last,

  // Chirp count of the frame that ended last
  output logic [8:0] done_chirps
);

  logic       active;
  logic       in_chirp;
  logic       set;
  logic [8:0] chirps;
  logic [8:0] chirp_count;
  logic [8:0] beat_count;
  logic       chirp_start;
  logic       chirp_end;
  logic       frame_end;
  logic [8:0] chirp;
  logic [8:0] index;

  // Beat decode
  assign frame_first = beat_valid & beat_sof;
  assign chirp_start = beat_valid & (beat_sof | (beat_soc & active));
  assign accept = chirp_start | (beat_valid & active & in_chirp);
  assign index = chirp_start ? 9'd0 : beat_count;
  assign chirp = frame_first ? 9'd0 : chirp_count;
  assign chirp_end = accept & (index == 9'd511);
  assign frame_end = chirp_end & ({1'b0, chirp} + 10'd1 == {1'b0, chirps});

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      in_chirp <= 1'b0;
      set <= 1'b0;
      chirps <= 9'd0;
      chirp_count <= 9'd0;
      beat_count <= 9'd0;
      done_chirps <= 9'd0;
    end else begin
      if (frame_first) begin
        active <= 1'b1;
        chirps <= cfg_chirps;
      end else if (frame_end) begin
        active <= 1'b0;
      end
      if (chirp_start) begin
        in_chirp <= 1'b1;
      end else if (chirp_end) begin
        in_chirp <= 1'b0;
      end
      if (accept) begin
        beat_count <= index + 9'd1;
        chirp_count <= chirp + {8'd0, chirp_end};
      end
      if (frame_end) begin
        set <= ~set;
        done_chirps <= chirps;
      end
    end
  end

  // Bank command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      bank_last <= 1'b0;
    end else begin
      bank_write <= accept;
      bank_last <= frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bank_address <= index[6:0];
      bank_set <= set;
      bank_overwrite <= (chirp == 9'd0) & (index[8:7] == 2'd0);
    end
  end

endmodule
