// Doppler checker partition
module dck
  import lsc_pkg::side_t;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,

  // Taps of the Doppler engine pair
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
  input  logic [4:0]  cfg_win,
  input  logic        inj_mismatch,
  input  logic        inj_energy_a,
  input  logic        inj_energy_b,

  // Range bank sets
  input  logic [3:0]  rng_done,
  input  logic [3:0]  rng_set,
  input  logic [8:0]  rng_chirps,
  output logic [1:0]  set_ready,
  output logic        dop_done,
  output logic        dop_set,

  // Faults
  output logic        flt_mismatch,
  output logic        flt_energy_a,
  output logic        flt_energy_b,

  // Range energy fetch
  output logic        fetch_req,
  output logic [1:0]  fetch_slice,
  output logic [7:0]  fetch_bin,
  output logic        fetch_set,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_energy,

  // Signature log
  input  logic        log_req,
  input  logic [5:0]  log_addr,
  output logic        log_valid,
  output logic [63:0] log_data,

  // Status
  input  logic [1:0]  stat_sel,
  output logic [31:0] stat_data
);

  // Boundary reset register
  logic rst_q_n;

  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
  end

  assign scan_out = 6'd0;

  // Tap capture and compare
  side_t tap_a_in;
  side_t tap_a_out;
  side_t tap_b_in;
  side_t tap_b_out;
  side_t aligned_a_in;
  side_t aligned_a_out;
  logic  mismatch;

  // Copy B markers only feed the compare, because tracking follows copy A
  /* verilator lint_off UNUSEDSIGNAL */
  side_t aligned_b_in;
  side_t aligned_b_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tap_a_in = '{valid: tap_a_in_valid, sof: tap_a_in_sof, soc: tap_a_in_soc, data: tap_a_in_data};
  assign tap_a_out = '{valid: tap_a_out_valid, sof: tap_a_out_sof, soc: tap_a_out_soc, data: tap_a_out_data};
  assign tap_b_in = '{valid: tap_b_in_valid, sof: tap_b_in_sof, soc: tap_b_in_soc, data: tap_b_in_data};
  assign tap_b_out = '{valid: tap_b_out_valid, sof: tap_b_out_sof, soc: tap_b_out_soc, data: tap_b_out_data};

  lsc_tap_compare u_compare (
    .clk          (core_clk),
    .rst_n        (rst_q_n),
    .inj_mismatch (inj_mismatch),
    .a_in         (tap_a_in),
    .a_out        (tap_a_out),
    .b_in         (tap_b_in),
    .b_out        (tap_b_out),
    .al_a_in      (aligned_a_in),
    .al_a_out     (aligned_a_out),
    .al_b_in      (aligned_b_in),
    .al_b_out     (aligned_b_out),
    .mismatch     (mismatch)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      flt_mismatch <= 1'b0;
    end else begin
      flt_mismatch <= mismatch;
    end
  end

  // Frame tracking, cube reads
  logic        in_beat;
  logic        in_frame_first;
  logic        in_frame_last;
  logic [11:0] in_column;
  logic [7:0]  in_beat_index;
  logic        in_parity;
  logic [7:0]  in_length;

  /* verilator lint_off PINCONNECTEMPTY */
  dck_frame u_frame_in (
    .clk          (core_clk),
    .rst_n        (rst_q_n),
    .valid        (aligned_a_in.valid),
    .sof          (aligned_a_in.sof),
    .soc          (aligned_a_in.soc),
    .beat         (in_beat),
    .frame_first  (in_frame_first),
    .frame_last   (in_frame_last),
    .column_first (),
    .column_last  (),
    .column       (in_column),
    .beat_index   (in_beat_index),
    .parity       (in_parity),
    .length       (in_length)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Frame tracking, Doppler bins
  logic        out_beat;
  logic        out_frame_first;
  logic        out_frame_last;
  logic        out_column_first;
  logic        out_column_last;
  logic [11:0] out_column;

  /* verilator lint_off PINCONNECTEMPTY */
  dck_frame u_frame_out (
    .clk          (core_clk),
    .rst_n        (rst_q_n),
    .valid        (aligned_a_out.valid),
    .sof          (aligned_a_out.sof),
    .soc          (aligned_a_out.soc),
    .beat         (out_beat),
    .frame_first  (out_frame_first),
    .frame_last   (out_frame_last),
    .column_first (out_column_first),
    .column_last  (out_column_last),
    .column       (out_column),
    .beat_index   (),
    .parity       (),
    .length       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Bank set readiness
  logic       expected_set;
  logic       expected_ready;
  logic [8:0] expected_chirps;
  logic       check_end;
  logic       check_done;

  dck_ready u_ready (
    .clk             (core_clk),
    .rst_n           (rst_q_n),
    .rng_done        (rng_done),
    .rng_set         (rng_set),
    .rng_chirps      (rng_chirps),
    .check_end       (check_end),
    .check_done      (check_done),
    .expected_set    (expected_set),
    .expected_ready  (expected_ready),
    .expected_chirps (expected_chirps),
    .set_ready       (set_ready),
    .dop_done        (dop_done),
    .dop_set         (dop_set)
  );

  // Energy check
  dck_energy u_energy (
    .clk             (core_clk),
    .rst_n           (rst_q_n),
    .data_a          (aligned_a_out.data),
    .data_b          (aligned_b_out.data),
    .beat            (out_beat),
    .frame_first     (out_frame_first),
    .frame_last      (out_frame_last),
    .column_first    (out_column_first),
    .column_last     (out_column_last),
    .column          (out_column),
    .expected_set    (expected_set),
    .expected_ready  (expected_ready),
    .expected_chirps (expected_chirps),
    .check_end       (check_end),
    .check_done      (check_done),
    .fetch_req       (fetch_req),
    .fetch_slice     (fetch_slice),
    .fetch_bin       (fetch_bin),
    .fetch_set       (fetch_set),
    .fetch_valid     (fetch_valid),
    .fetch_energy    (fetch_energy),
    .cfg_win         (cfg_win),
    .inj_energy_a    (inj_energy_a),
    .inj_energy_b    (inj_energy_b),
    .flt_energy_a    (flt_energy_a),
    .flt_energy_b    (flt_energy_b)
  );

  // Signature log
  dck_log u_signature (
    .clk         (core_clk),
    .rst_n       (rst_q_n),
    .data        (aligned_a_in.data),
    .beat        (in_beat),
    .frame_last  (in_frame_last),
    .column      (in_column),
    .beat_index  (in_beat_index),
    .parity      (in_parity),
    .log_req     (log_req),
    .log_addr    (log_addr),
    .log_valid   (log_valid),
    .log_data    (log_data)
  );

  // CRCs, counters and the status word
  dck_status u_status (
    .clk         (core_clk),
    .rst_n       (rst_q_n),
    .data_a      (aligned_a_in.data),
    .data_b      (aligned_b_in.data),
    .beat        (in_beat),
    .frame_first (in_frame_first),
    .frame_last  (in_frame_last),
    .length      (in_length),
    .check_done  (check_done),
    .stat_sel    (stat_sel),
    .stat_data   (stat_data)
  );

endmodule
