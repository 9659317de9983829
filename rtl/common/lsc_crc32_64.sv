// CRC-32 (IEEE 802.3, reflected) over 64-bit beats, data[7:0] first.
// The update is linear, so each next-state bit is the XOR of fixed sets of
// state and data bits. The sets are worked out at elaboration from the
// bit-serial form, which gives balanced XOR trees, and a start selects the
// all-ones seed's constant share in place of the state's.
module lsc_crc32_64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        enable,
  input  logic [63:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // One beat, least significant bit first
  function automatic logic [31:0] absorb(input logic [31:0] previous, input logic [63:0] beat);
    logic [31:0] value;
    value = previous;
    for (int i = 0; i < 64; i++) begin
      value = (value >> 1) ^ ((value[0] ^ beat[i]) ? POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  // Which state bits (31:0) and data bits (95:32) feed each next-state bit
  function automatic logic [31:0][95:0] feed_masks();
    logic [31:0][95:0] masks;
    logic [31:0]       response;
    for (int k = 0; k < 96; k++) begin
      if (k < 32) begin
        response = absorb(32'(1) << k, 64'd0);
      end else begin
        response = absorb(32'd0, 64'(1) << (k - 32));
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = response[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][95:0] MASKS = feed_masks();
  localparam logic [31:0] SEED_SHARE = absorb(32'hFFFF_FFFF, 64'd0);

  logic [31:0] state;
  logic [31:0] data_share;
  logic [31:0] state_share;

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign data_share[j] = ^(data & MASKS[j][95:32]);
    assign state_share[j] = ^(state & MASKS[j][31:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 32'hFFFF_FFFF;
    end else if (enable) begin
      state <= data_share ^ (start ? SEED_SHARE : state_share);
    end
  end

  assign crc = ~state;

endmodule
