// Range checker partition: one range engine pair
module rck
  import lsc_pkg::SQ_WIDTH;
  import lsc_pkg::SUM_WIDTH;
  import lsc_pkg::side_t;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Scan chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,

  // Taps
  input  logic        tap_a_in_valid,
  input  logic        tap_a_in_sof,
  input  logic        tap_a_in_soc,
  input  logic [63:0] tap_a_in_data,
  input  logic        tap_a_out_valid,
  input  logic        tap_a_out_sof,
  input  logic        tap_a_out_soc,
  input  logic [63:0] tap_a_out_data,
  input  logic        tap_b_in_valid,
  input  logic        tap_b_in_sof,
  input  logic        tap_b_in_soc,
  input  logic [63:0] tap_b_in_data,
  input  logic        tap_b_out_valid,
  input  logic        tap_b_out_sof,
  input  logic        tap_b_out_soc,
  input  logic [63:0] tap_b_out_data,

  // Configuration and injection
  input  logic [8:0]  cfg_chirps,
  input  logic [4:0]  cfg_win,
  input  logic        inj_mismatch,
  input  logic        inj_parseval_a,
  input  logic        inj_parseval_b,

  // Faults
  output logic        flt_mismatch,
  output logic        flt_parseval_a,
  output logic        flt_parseval_b,
  output logic        verdict,
  output logic [9:0]  verdict_chirp,

  // Frames
  output logic        frame_done,
  output logic        frame_set,
  output logic [8:0]  frame_chirps,
  output logic        chirp_start,
  output logic        frame_start,

  // Energy fetch
  input  logic        fetch_req,
  input  logic        fetch_set,
  input  logic [7:0]  fetch_bin,
  output logic        fetch_valid,
  output logic [15:0] fetch_data,

  // Status
  input  logic [1:0]  stat_sel,
  output logic [31:0] stat_data
);

  logic                 rst_q_n;
  logic [4:0]           window;
  side_t                al_a_in;
  side_t                al_a_out;
  side_t                al_b_in;
  side_t                al_b_out;
  logic                 mismatch;
  logic                 accept;
  logic                 frame_first;
  logic                 bank_write;
  logic [6:0]           bank_address;
  logic                 bank_set;
  logic                 bank_overwrite;
  logic                 bank_last;
  logic [8:0]           done_chirps;
  logic [2*SQ_WIDTH:0]  energy_even;
  logic [2*SQ_WIDTH:0]  energy_odd;
  logic                 check_a;
  logic                 check_b;
  logic                 missing_a;
  logic                 missing_b;
  logic [SUM_WIDTH-1:0] energy_in_a;
  logic [SUM_WIDTH-1:0] energy_in_b;
  logic [SUM_WIDTH-1:0] energy_out_a;
  logic [SUM_WIDTH-1:0] energy_out_b;
  logic [9:0]           chirp;
  logic                 fail_a;
  logic                 fail_b;
  logic                 read;
  logic                 read_set;
  logic [7:0]           read_bin;
  logic [63:0]          word;
  logic                 swap;
  logic                 swap_set;
  logic [31:0]          crc_a;
  logic [31:0]          crc_b;
  logic                 crc_capture;

  assign scan_out = 6'd0;

  // Boundary registers
  // The window shift is registered here because it fans out to both shifters.
  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
    window <= cfg_win;
  end

  // Taps and copy compare
  lsc_tap_compare u_compare (
    .clk          (core_clk),
    .rst_n        (rst_q_n),
    .inj_mismatch (inj_mismatch),
    .a_in         ('{tap_a_in_valid, tap_a_in_sof, tap_a_in_soc, tap_a_in_data}),
    .a_out        ('{tap_a_out_valid, tap_a_out_sof, tap_a_out_soc, tap_a_out_data}),
    .b_in         ('{tap_b_in_valid, tap_b_in_sof, tap_b_in_soc, tap_b_in_data}),
    .b_out        ('{tap_b_out_valid, tap_b_out_sof, tap_b_out_soc, tap_b_out_data}),
    .al_a_in      (al_a_in),
    .al_a_out     (al_a_out),
    .al_b_in      (al_b_in),
    .al_b_out     (al_b_out),
    .mismatch     (mismatch)
  );

  // Frames
  rck_frame u_frame (
    .clk            (core_clk),
    .rst_n          (rst_q_n),
    .beat_valid     (al_a_out.valid),
    .beat_sof       (al_a_out.sof),
    .beat_soc       (al_a_out.soc),
    .cfg_chirps     (cfg_chirps),
    .accept         (accept),
    .frame_first    (frame_first),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_set       (bank_set),
    .bank_overwrite (bank_overwrite),
    .bank_last      (bank_last),
    .done_chirps    (done_chirps)
  );

  // Cube write CRCs, both framed by copy A
  lsc_crc32_64 u_crc_a (
    .clk    (core_clk),
    .rst_n  (rst_q_n),
    .start  (frame_first),
    .enable (accept),
    .data   (al_a_out.data),
    .crc    (crc_a)
  );

  lsc_crc32_64 u_crc_b (
    .clk    (core_clk),
    .rst_n  (rst_q_n),
    .start  (frame_first),
    .enable (accept),
    .data   (al_b_out.data),
    .crc    (crc_b)
  );

  assign crc_capture = bank_write & bank_last;

  // Parseval
  rck_parseval_acc u_parseval_acc_a (
    .clk         (core_clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .side_in     (al_a_in),
    .side_out    (al_a_out),
    .energy_even (energy_even),
    .energy_odd  (energy_odd),
    .check       (check_a),
    .missing     (missing_a),
    .energy_in   (energy_in_a),
    .energy_out  (energy_out_a),
    .chirp       (chirp)
  );

  // Copy B's output energies feed no bank, and its chirp index is copy A's
  /* verilator lint_off PINCONNECTEMPTY */
  rck_parseval_acc u_parseval_acc_b (
    .clk         (core_clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .side_in     (al_b_in),
    .side_out    (al_b_out),
    .energy_even (),
    .energy_odd  (),
    .check       (check_b),
    .missing     (missing_b),
    .energy_in   (energy_in_b),
    .energy_out  (energy_out_b),
    .chirp       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rck_parseval_cmp u_parseval_cmp_a (
    .clk        (core_clk),
    .energy_in  (energy_in_a),
    .energy_out (energy_out_a),
    .window     (window),
    .fail       (fail_a)
  );

  rck_parseval_cmp u_parseval_cmp_b (
    .clk        (core_clk),
    .energy_in  (energy_in_b),
    .energy_out (energy_out_b),
    .window     (window),
    .fail       (fail_b)
  );

  // Energy banks and fetch
  rck_energy u_energy (
    .clk            (core_clk),
    .rst_n          (rst_q_n),
    .scan_en        (scan_en),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_set       (bank_set),
    .bank_overwrite (bank_overwrite),
    .bank_last      (bank_last),
    .energy_even    (energy_even),
    .energy_odd     (energy_odd),
    .fetch_read     (read),
    .fetch_set      (read_set),
    .fetch_bin      (read_bin),
    .fetch_word     (word),
    .swap           (swap),
    .swap_set       (swap_set)
  );

  rck_fetch u_fetch (
    .clk         (core_clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .fetch_req   (fetch_req),
    .fetch_set   (fetch_set),
    .fetch_bin   (fetch_bin),
    .fetch_valid (fetch_valid),
    .fetch_data  (fetch_data),
    .read        (read),
    .read_set    (read_set),
    .read_bin    (read_bin),
    .word        (word)
  );

  // Status and faults
  rck_status u_status (
    .clk          (core_clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .crc_a        (crc_a),
    .crc_b        (crc_b),
    .crc_capture  (crc_capture),
    .swap         (swap),
    .swap_set     (swap_set),
    .done_chirps  (done_chirps),
    .frame_done   (frame_done),
    .frame_set    (frame_set),
    .frame_chirps (frame_chirps),
    .start_valid  (al_a_in.valid),
    .start_sof    (al_a_in.sof),
    .start_soc    (al_a_in.soc),
    .chirp_start  (chirp_start),
    .frame_start  (frame_start),
    .verdict      (verdict),
    .stat_sel     (stat_sel),
    .stat_data    (stat_data)
  );

  rck_faults u_faults (
    .clk            (core_clk),
    .rst_n          (rst_q_n),
    .mismatch       (mismatch),
    .check_a        (check_a),
    .check_b        (check_b),
    .missing_a      (missing_a),
    .missing_b      (missing_b),
    .chirp          (chirp),
    .fail_a         (fail_a),
    .fail_b         (fail_b),
    .inj_parseval_a (inj_parseval_a),
    .inj_parseval_b (inj_parseval_b),
    .flt_mismatch   (flt_mismatch),
    .flt_parseval_a (flt_parseval_a),
    .flt_parseval_b (flt_parseval_b),
    .verdict        (verdict),
    .verdict_chirp  (verdict_chirp)
  );

endmodule
