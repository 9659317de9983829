// Cube-read CRCs of both copies, checked-frame counter and the status word
module dck_status (
  input  logic        clk,
  input  logic        rst_n,

  // Cube reads of both copies, and copy A's tracking
  input  logic [63:0] data_a,
  input  logic [63:0] data_b,
  input  logic        beat,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic [7:0]  length,

  input  logic        check_done,

  input  logic [1:0]  stat_sel,
  output logic [31:0] stat_data
);

  // CRC per copy
  logic [63:0] beat_a;
  logic [63:0] beat_b;
  logic [31:0] crc_a;
  logic [31:0] crc_b;

  always_ff @(posedge clk) begin
    beat_a <= data_a;
    beat_b <= data_b;
  end

  lsc_crc32_64 u_crc_a (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (frame_first),
    .enable (beat),
    .data   (beat_a),
    .crc    (crc_a)
  );

  lsc_crc32_64 u_crc_b (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (frame_first),
    .enable (beat),
    .data   (beat_b),
    .crc    (crc_b)
  );

  // Latch at the frame end
  logic        frame_done;
  logic [31:0] frame_crc_a;
  logic [31:0] frame_crc_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_crc_a <= 32'hFFFF_FFFF;
      frame_crc_b <= 32'hFFFF_FFFF;
    end else begin
      frame_done <= frame_last;
      if (frame_done) begin
        frame_crc_a <= crc_a;
        frame_crc_b <= crc_b;
      end
    end
  end

  // Checked frames
  logic [15:0] checked_frames;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_frames <= 16'd0;
    end else if (check_done) begin
      checked_frames <= checked_frames + 16'd1;
    end
  end

  // Status word
  always_ff @(posedge clk) begin
    case (stat_sel)
      2'd0: stat_data <= frame_crc_a;
      2'd1: stat_data <= frame_crc_b;
      2'd2: stat_data <= {16'd0, checked_frames};
      default: stat_data <= {24'd0, length};
    endcase
  end

endmodule
