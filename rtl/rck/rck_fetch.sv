// Energy fetch port: one bank read per request, answered as four 16-bit beats
module rck_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fetch_req,
  input  logic        fetch_set,
  input  logic [7:0]  fetch_bin,
  output logic        fetch_valid,
  output logic [15:0] fetch_data,

  // Bank read, word one cycle later
  output logic        read,
  output logic        read_set,
  output logic [7:0]  read_bin,
  input  logic [63:0] word
);

  logic        loaded;
  logic [1:0]  beats_left;
  logic [47:0] rest;
  logic        gated_clk;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else begin
      read <= fetch_req;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_req) begin
      read_set <= fetch_set;
      read_bin <= fetch_bin;
    end
  end

  // Beat sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      beats_left <= 2'd0;
      fetch_valid <= 1'b0;
    end else begin
      loaded <= read;
      if (loaded) begin
        beats_left <= 2'd3;
        fetch_valid <= 1'b1;
      end else if (beats_left != 2'd0) begin
        beats_left <= beats_left - 2'd1;
        fetch_valid <= 1'b1;
      end else begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // Answer, least significant part first
  lsc_icg u_gate (
    .clk     (clk),
    .en      (loaded | (beats_left != 2'd0)),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (loaded) begin
      fetch_data <= word[15:0];
      rest <= word[63:16];
    end else begin
      fetch_data <= rest[15:0];
      rest <= {16'd0, rest[47:16]};
    end
  end

endmodule
