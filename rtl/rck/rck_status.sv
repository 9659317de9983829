// Frame results at the set swap, checked-chirp count and the status port
module rck_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame end and swap
  input  logic [31:0] crc_a,
  input  logic [31:0] crc_b,
  input  logic        crc_capture,
  input  logic        swap,
  input  logic        swap_set,
  input  logic [8:0]  done_chirps,
  output logic        frame_done,
  output logic        frame_set,
  output logic [8:0]  frame_chirps,

  // Chirp and frame starts of copy A's input side
  input  logic        start_valid,
  input  logic        start_sof,
  input  logic        start_soc,
  output logic        chirp_start,
  output logic        frame_start,

  // Status
  input  logic        verdict,
  input  logic [1:0]  stat_sel,
  output logic [31:0] stat_data
);

  logic [31:0] crc_end_a;
  logic [31:0] crc_end_b;
  logic [31:0] crc_frame_a;
  logic [31:0] crc_frame_b;
  logic [15:0] checked;
  logic        end_clk;
  logic        frame_clk;

  // CRCs
  // The engines' CRCs are held from the frame's last beat until the swap,
  // because a frame that follows at once restarts them before the last write
  // retires. The second gate also opens in reset to load the reset value.
  lsc_icg u_gate_end (
    .clk     (clk),
    .en      (crc_capture),
    .test_en (scan_en),
    .gclk    (end_clk)
  );

  lsc_icg u_gate_frame (
    .clk     (clk),
    .en      (swap | ~rst_n),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge end_clk) begin
    crc_end_a <= crc_a;
    crc_end_b <= crc_b;
  end

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      crc_frame_a <= 32'hFFFF_FFFF;
      crc_frame_b <= 32'hFFFF_FFFF;
    end else begin
      crc_frame_a <= crc_end_a;
      crc_frame_b <= crc_end_b;
    end
  end

  // Swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_set <= 1'b0;
      frame_chirps <= 9'd0;
    end else begin
      frame_done <= swap;
      if (swap) begin
        frame_set <= swap_set;
        frame_chirps <= done_chirps;
      end
    end
  end

  // Starts and checked chirps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_start <= 1'b0;
      frame_start <= 1'b0;
      checked <= 16'd0;
    end else begin
      chirp_start <= start_valid & start_soc;
      frame_start <= start_valid & start_sof;
      if (verdict) begin
        checked <= checked + 16'd1;
      end
    end
  end

  // Status word
  always_ff @(posedge clk) begin
    case (stat_sel)
      2'd0: stat_data <= crc_frame_a;
      2'd1: stat_data <= crc_frame_b;
      2'd2: stat_data <= {16'd0, checked};
      default: stat_data <= {23'd0, frame_chirps};
    endcase
  end

endmodule
