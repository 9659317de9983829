// Core-domain copies of the partitions' status words and the log answer for
// the register block. stat_sel steps through the four words every cycle, so
// each copy is at most five cycles old and always a whole word. The log
// request is a one-cycle pulse on the rise of the register block's
// log_pending, and the answer is held until log_pending falls.
module lsc_readback (
  input  logic             clk,
  input  logic             rst_n,
  output logic             core_in_reset,

  // Status words
  output logic [1:0]       stat_sel,
  input  logic [3:0][31:0] rck_stat_data,
  input  logic [31:0]      dck_stat_data,
  output logic [3:0][31:0] rck_crc_a,
  output logic [3:0][31:0] rck_crc_b,
  output logic [3:0][15:0] rck_checked,
  output logic [3:0][8:0]  rck_frame_chirps,
  output logic [31:0]      dck_crc_a,
  output logic [31:0]      dck_crc_b,
  output logic [15:0]      dck_checked,
  output logic [7:0]       dck_column,

  // Signature log
  input  logic             log_pending,
  output logic             log_req,
  input  logic             log_valid,
  input  logic [63:0]      log_data,
  output logic             log_answered,
  output logic [63:0]      log_word
);

  localparam logic [1:0] SEL_CRC_A = 2'd0;
  localparam logic [1:0] SEL_CRC_B = 2'd1;
  localparam logic [1:0] SEL_CHECKED = 2'd2;

  // A copy of the reset for STATUS[4], which keeps the register block off the
  // reset tree. Like the partitions' own reset it is one cycle late.
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // stat_data answers the select of the cycle before
  logic [1:0] stat_sel_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_sel <= 2'd0;
      stat_sel_seen <= 2'd0;
    end else begin
      stat_sel <= stat_sel + 2'd1;
      stat_sel_seen <= stat_sel;
    end
  end

  // Slice copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rck_crc_a <= {4{32'hFFFF_FFFF}};
      rck_crc_b <= {4{32'hFFFF_FFFF}};
      rck_checked <= '0;
      rck_frame_chirps <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        case (stat_sel_seen)
          SEL_CRC_A: rck_crc_a[k] <= rck_stat_data[k];
          SEL_CRC_B: rck_crc_b[k] <= rck_stat_data[k];
          SEL_CHECKED: rck_checked[k] <= rck_stat_data[k][15:0];
          default: rck_frame_chirps[k] <= rck_stat_data[k][8:0];
        endcase
      end
    end
  end

  // DCK copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dck_crc_a <= 32'hFFFF_FFFF;
      dck_crc_b <= 32'hFFFF_FFFF;
      dck_checked <= 16'd0;
      dck_column <= 8'd0;
    end else begin
      case (stat_sel_seen)
        SEL_CRC_A: dck_crc_a <= dck_stat_data;
        SEL_CRC_B: dck_crc_b <= dck_stat_data;
        SEL_CHECKED: dck_checked <= dck_stat_data[15:0];
        default: dck_column <= dck_stat_data[7:0];
      endcase
    end
  end

  // Log request and answer
  logic pending_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_seen <= 1'b0;
      log_req <= 1'b0;
      log_answered <= 1'b0;
    end else begin
      pending_seen <= log_pending;
      log_req <= log_pending & !pending_seen;
      if (!pending_seen) begin
        log_answered <= 1'b0;
      end else if (log_valid) begin
        log_answered <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_valid) begin
      log_word <= log_data;
    end
  end

endmodule
