// Per-bin energy banks of copy A's output side.
// Each accepted beat adds its two sample energies into the even and odd bank of
// its set at the beat's bin pair, by a read, an add and a write that lands four
// cycles after the beat. The first chirp's channel 0 writes without reading. A
// bin comes back after 128 beats at the earliest, so no bypass is needed. The
// read ports of the set that is not being written serve the energy fetch.
module rck_energy
  import lsc_pkg::SQ_WIDTH;
  import lsc_pkg::SUM_WIDTH;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Bank command, one cycle after the beat
  input  logic                bank_write,
  input  logic [6:0]          bank_address,
  input  logic                bank_set,
  input  logic                bank_overwrite,
  input  logic                bank_last,

  // Sample energies, two cycles after the beat
  input  logic [2*SQ_WIDTH:0] energy_even,
  input  logic [2*SQ_WIDTH:0] energy_odd,

  // Fetch read, word one cycle after the read
  input  logic                fetch_read,
  input  logic                fetch_set,
  input  logic [7:0]          fetch_bin,
  output logic [63:0]         fetch_word,

  // Last write of a frame
  output logic                swap,
  output logic                swap_set
);

  logic                 read_valid;
  logic [6:0]           read_address;
  logic                 read_set;
  logic                 read_overwrite;
  logic                 read_last;
  logic                 add_valid;
  logic [6:0]           add_address;
  logic                 add_set;
  logic                 add_overwrite;
  logic                 add_last;
  logic [SUM_WIDTH-1:0] stored_even;
  logic [SUM_WIDTH-1:0] stored_odd;
  logic [2*SQ_WIDTH:0]  added_even;
  logic [2*SQ_WIDTH:0]  added_odd;
  logic                 write_valid;
  logic [6:0]           write_address;
  logic                 write_set;
  logic                 write_last;
  logic [SUM_WIDTH-1:0] write_even;
  logic [SUM_WIDTH-1:0] write_odd;
  logic                 read_clk;
  logic                 add_clk;
  logic                 write_clk;

  logic [1:0]           bank_read;
  logic [6:0]           bank_read_address [2];
  logic [63:0]          data_even [2];
  logic [63:0]          data_odd [2];
  logic                 pick_set;
  logic                 pick_odd;

  // Read ports per set
  // The accumulation wins a read port over the fetch. The two never meet on one
  // set, because the fetch only reads a completed set.
  for (genvar s = 0; s < 2; s++) begin : g_port
    logic accumulate;
    logic fetch;
    assign accumulate = bank_write & (bank_set == 1'(s));
    assign fetch = fetch_read & (fetch_set == 1'(s));
    assign bank_read[s] = accumulate | fetch;
    assign bank_read_address[s] = accumulate ? bank_address : fetch_bin[7:1];
  end

  // Banks
  lsc_rf128x64 u_bank_even0 (
    .clk   (clk),
    .ren   (bank_read[0]),
    .raddr (bank_read_address[0]),
    .rdata (data_even[0]),
    .wen   (write_valid & ~write_set),
    .waddr (write_address),
    .wdata (64'(write_even))
  );

  lsc_rf128x64 u_bank_odd0 (
    .clk   (clk),
    .ren   (bank_read[0]),
    .raddr (bank_read_address[0]),
    .rdata (data_odd[0]),
    .wen   (write_valid & ~write_set),
    .waddr (write_address),
    .wdata (64'(write_odd))
  );

  lsc_rf128x64 u_bank_even1 (
    .clk   (clk),
    .ren   (bank_read[1]),
    .raddr (bank_read_address[1]),
    .rdata (data_even[1]),
    .wen   (write_valid & write_set),
    .waddr (write_address),
    .wdata (64'(write_even))
  );

  lsc_rf128x64 u_bank_odd1 (
    .clk   (clk),
    .ren   (bank_read[1]),
    .raddr (bank_read_address[1]),
    .rdata (data_odd[1]),
    .wen   (write_valid & write_set),
    .waddr (write_address),
    .wdata (64'(write_odd))
  );

  // Pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      add_valid <= 1'b0;
      add_last <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      read_valid <= bank_write;
      read_last <= bank_write & bank_last;
      add_valid <= read_valid;
      add_last <= read_last;
      write_valid <= add_valid;
      write_last <= add_last;
    end
  end

  // Read, add and write data
  lsc_icg u_gate_read (
    .clk     (clk),
    .en      (bank_write),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  lsc_icg u_gate_add (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (add_clk)
  );

  lsc_icg u_gate_write (
    .clk     (clk),
    .en      (add_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= bank_address;
    read_set <= bank_set;
    read_overwrite <= bank_overwrite;
  end

  always_ff @(posedge add_clk) begin
    add_address <= read_address;
    add_set <= read_set;
    add_overwrite <= read_overwrite;
    stored_even <= data_even[read_set][SUM_WIDTH-1:0];
    stored_odd <= data_odd[read_set][SUM_WIDTH-1:0];
    added_even <= energy_even;
    added_odd <= energy_odd;
  end

  always_ff @(posedge write_clk) begin
    write_address <= add_address;
    write_set <= add_set;
    write_even <= (add_overwrite ? '0 : stored_even) + SUM_WIDTH'(added_even);
    write_odd <= (add_overwrite ? '0 : stored_odd) + SUM_WIDTH'(added_odd);
  end

  assign swap = write_valid & write_last;
  assign swap_set = write_set;

  // Fetch word
  always_ff @(posedge clk) begin
    if (fetch_read) begin
      pick_set <= fetch_set;
      pick_odd <= fetch_bin[0];
    end
  end

  assign fetch_word = pick_odd ? data_odd[pick_set] : data_even[pick_set];

endmodule
