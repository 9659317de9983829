// Frame and column tracking on one side of the Doppler taps. A frame opens at
// a beat with sof and holds 4096 columns, each opened by a soc. We count the
// beats of column 0 up to the second soc, which gives the column length L, so
// every later column ends after L beats and the frame ends with the last beat
// of column 4095. Flags for each accepted beat come out one cycle after the tap.
module dck_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        sof,
  input  logic        soc,
  output logic        beat,
  output logic        frame_first,
  output logic        frame_last,
  output logic        column_first,
  output logic        column_last,
  output logic [11:0] column,
  output logic [7:0]  beat_index,
  output logic        parity,
  output logic [7:0]  length
);

  localparam logic [11:0] LAST_COLUMN = 12'd4095;

  logic        active;
  logic [11:0] column_count;
  logic [7:0]  beat_count;
  logic        frame_parity;

  logic        start;
  logic        new_column;
  logic        measure;
  logic [7:0]  length_now;
  logic        in_length;
  logic        accept;
  logic [11:0] column_next;
  logic [7:0]  index_next;
  logic        last_next;

  // Beat classification
  // A soc inside column 4095 is taken as a plain beat, so that the column
  // count never wraps back to the column that writes the log without reading.
  assign start = valid & sof;
  assign new_column = valid & soc & active & ~start & (column_count != LAST_COLUMN);
  assign measure = new_column & (column_count == 12'd0);
  assign length_now = measure ? beat_count : length;
  assign in_length = (column_count == 12'd0) | (beat_count < length);
  assign accept = start | new_column | (valid & active & in_length);

  always_comb begin
    if (start) begin
      column_next = 12'd0;
      index_next = 8'd0;
    end else if (new_column) begin
      column_next = column_count + 12'd1;
      index_next = 8'd0;
    end else begin
      column_next = column_count;
      index_next = beat_count;
    end
  end

  // Column 0 has no known end
  assign last_next = accept & (column_next != 12'd0) & (index_next == length_now - 8'd1);

  // Tracking state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      column_count <= 12'd0;
      beat_count <= 8'd0;
      length <= 8'd0;
      frame_parity <= 1'b0;
    end else if (accept) begin
      column_count <= column_next;
      if (index_next != 8'hFF) begin
        beat_count <= index_next + 8'd1;
      end
      if (measure) begin
        length <= beat_count;
      end
      if (start) begin
        active <= 1'b1;
      end else if (last_next & (column_next == LAST_COLUMN)) begin
        active <= 1'b0;
        frame_parity <= ~frame_parity;
      end
    end
  end

  // Beat flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
      column <= 12'd0;
      beat_index <= 8'd0;
      parity <= 1'b0;
    end else begin
      beat <= accept;
      frame_first <= start;
      frame_last <= last_next & (column_next == LAST_COLUMN);
      column_first <= start | new_column;
      column_last <= last_next;
      column <= column_next;
      beat_index <= index_next;
      parity <= frame_parity;
    end
  end

endmodule
