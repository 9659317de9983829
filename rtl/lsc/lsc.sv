// Top level of the range/Doppler lockstep checker
module lsc (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         dsp_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // Range engine 0 taps
  input  logic         tap_r0_a_in_valid,
  input  logic         tap_r0_a_in_sof,
  input  logic         tap_r0_a_in_soc,
  input  logic [63:0]  tap_r0_a_in_data,
  input  logic         tap_r0_a_out_valid,
  input  logic         tap_r0_a_out_sof,
  input  logic         tap_r0_a_out_soc,
  input  logic [63:0]  tap_r0_a_out_data,
  input  logic         tap_r0_b_in_valid,
  input  logic         tap_r0_b_in_sof,
  input  logic         tap_r0_b_in_soc,
  input  logic [63:0]  tap_r0_b_in_data,
  input  logic         tap_r0_b_out_valid,
  input  logic         tap_r0_b_out_sof,
  input  logic         tap_r0_b_out_soc,
  input  logic [63:0]  tap_r0_b_out_data,

  // Range engine 1 taps
  input  logic         tap_r1_a_in_valid,
  input  logic         tap_r1_a_in_sof,
  input  logic         tap_r1_a_in_soc,
  input  logic [63:0]  tap_r1_a_in_data,
  input  logic         tap_r1_a_out_valid,
  input  logic         tap_r1_a_out_sof,
  input  logic         tap_r1_a_out_soc,
  input  logic [63:0]  tap_r1_a_out_data,
  input  logic         tap_r1_b_in_valid,
  input  logic         tap_r1_b_in_sof,
  input  logic         tap_r1_b_in_soc,
  input  logic [63:0]  tap_r1_b_in_data,
  input  logic         tap_r1_b_out_valid,
  input  logic         tap_r1_b_out_sof,
  input  logic         tap_r1_b_out_soc,
  input  logic [63:0]  tap_r1_b_out_data,

  // Range engine 2 taps
  input  logic         tap_r2_a_in_valid,
  input  logic         tap_r2_a_in_sof,
  input  logic         tap_r2_a_in_soc,
  input  logic [63:0]  tap_r2_a_in_data,
  input  logic         tap_r2_a_out_valid,
  input  logic         tap_r2_a_out_sof,
  input  logic         tap_r2_a_out_soc,
  input  logic [63:0]  tap_r2_a_out_data,
  input  logic         tap_r2_b_in_valid,
  input  logic         tap_r2_b_in_sof,
  input  logic         tap_r2_b_in_soc,
  input  logic [63:0]  tap_r2_b_in_data,
  input  logic         tap_r2_b_out_valid,
  input  logic         tap_r2_b_out_sof,
  input  logic         tap_r2_b_out_soc,
  input  logic [63:0]  tap_r2_b_out_data,

  // Range engine 3 taps
  input  logic         tap_r3_a_in_valid,
  input  logic         tap_r3_a_in_sof,
  input  logic         tap_r3_a_in_soc,
  input  logic [63:0]  tap_r3_a_in_data,
  input  logic         tap_r3_a_out_valid,
  input  logic         tap_r3_a_out_sof,
  input  logic         tap_r3_a_out_soc,
  input  logic [63:0]  tap_r3_a_out_data,
  input  logic         tap_r3_b_in_valid,
  input  logic         tap_r3_b_in_sof,
  input  logic         tap_r3_b_in_soc,
  input  logic [63:0]  tap_r3_b_in_data,
  input  logic         tap_r3_b_out_valid,
  input  logic         tap_r3_b_out_sof,
  input  logic         tap_r3_b_out_soc,
  input  logic [63:0]  tap_r3_b_out_data,

  // Doppler engine taps
  input  logic         tap_d_a_in_valid,
  input  logic         tap_d_a_in_sof,
  input  logic         tap_d_a_in_soc,
  input  logic [63:0]  tap_d_a_in_data,
  input  logic         tap_d_a_out_valid,
  input  logic         tap_d_a_out_sof,
  input  logic         tap_d_a_out_soc,
  input  logic [63:0]  tap_d_a_out_data,
  input  logic         tap_d_b_in_valid,
  input  logic         tap_d_b_in_sof,
  input  logic         tap_d_b_in_soc,
  input  logic [63:0]  tap_d_b_in_data,
  input  logic         tap_d_b_out_valid,
  input  logic         tap_d_b_out_sof,
  input  logic         tap_d_b_out_soc,
  input  logic [63:0]  tap_d_b_out_data,

  // Faults to the safety island
  output logic         flt_lockstep,
  output logic         flt_check,

  // AXI4-Lite slave
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Pass-through
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic         pt_in_credit,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         pt_out_credit,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic core_reset_early_n;
  logic cfg_reset_n;
  logic cfg_reset_early_n;

  lsc_rst_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_pin_n   (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n),
    .rst_early_n (core_reset_early_n)
  );

  lsc_rst_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_pin_n   (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_reset_n),
    .rst_early_n (cfg_reset_early_n)
  );

  // No core output has to drop before the synchronized reset
  logic unused_core_reset_early;

  assign unused_core_reset_early = core_reset_early_n;

  // Configuration
  logic [8:0]       chirps;
  logic [8:0]       cfg_chirps;
  logic [4:0]       rck_win;
  logic [4:0]       dck_win;
  logic [23:0]      deadline;
  logic [15:0]      fault_mask;
  logic [15:0]      fault_clear;
  logic [4:0]       inj_mismatch;
  logic [3:0]       inj_parseval_a;
  logic [3:0]       inj_parseval_b;
  logic             inj_energy_a;
  logic             inj_energy_b;

  // Range slices
  logic [3:0]       rck_flt_mismatch;
  logic [3:0]       rck_flt_parseval_a;
  logic [3:0]       rck_flt_parseval_b;
  logic [3:0]       rck_verdict;
  logic [3:0][9:0]  rck_verdict_chirp;
  logic [3:0]       rck_frame_done;
  logic [3:0]       rck_frame_set;
  logic [3:0][8:0]  rck_frame_chirps;
  logic [3:0]       rck_chirp_start;
  logic [3:0]       rck_frame_start;
  logic [3:0]       rck_fetch_req;
  logic             rck_fetch_set;
  logic [7:0]       rck_fetch_bin;
  logic [3:0]       rck_fetch_valid;
  logic [3:0][15:0] rck_fetch_data;
  logic [1:0]       stat_sel;
  logic [3:0][31:0] rck_stat_data;

  // Doppler checker
  logic [1:0]       dck_set_ready;
  logic             dck_dop_done;
  logic             dck_dop_set;
  logic             dck_flt_mismatch;
  logic             dck_flt_energy_a;
  logic             dck_flt_energy_b;
  logic             dck_fetch_req;
  logic [1:0]       dck_fetch_slice;
  logic [7:0]       dck_fetch_bin;
  logic             dck_fetch_set;
  logic             dck_fetch_valid;
  logic [63:0]      dck_fetch_energy;
  logic             log_req;
  logic [5:0]       log_addr;
  logic             log_valid;
  logic [63:0]      log_data;
  logic [31:0]      dck_stat_data;

  // Slices 1 to 3 drive neither the chirp counter nor DCK's chirp count
  logic unused_slice_outputs;

  assign unused_slice_outputs = ^{rck_frame_chirps[3:1], rck_chirp_start[3:1], rck_frame_start[3:1]};

  // Parseval verdicts have no reader in the top
  logic unused_verdicts;

  assign unused_verdicts = ^{rck_verdict, rck_verdict_chirp};

  rck u_rck0 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .tap_a_in_valid  (tap_r0_a_in_valid),
    .tap_a_in_sof    (tap_r0_a_in_sof),
    .tap_a_in_soc    (tap_r0_a_in_soc),
    .tap_a_in_data   (tap_r0_a_in_data),
    .tap_a_out_valid (tap_r0_a_out_valid),
    .tap_a_out_sof   (tap_r0_a_out_sof),
    .tap_a_out_soc   (tap_r0_a_out_soc),
    .tap_a_out_data  (tap_r0_a_out_data),
    .tap_b_in_valid  (tap_r0_b_in_valid),
    .tap_b_in_sof    (tap_r0_b_in_sof),
    .tap_b_in_soc    (tap_r0_b_in_soc),
    .tap_b_in_data   (tap_r0_b_in_data),
    .tap_b_out_valid (tap_r0_b_out_valid),
    .tap_b_out_sof   (tap_r0_b_out_sof),
    .tap_b_out_soc   (tap_r0_b_out_soc),
    .tap_b_out_data  (tap_r0_b_out_data),
    .cfg_chirps      (cfg_chirps),
    .cfg_win         (rck_win),
    .inj_mismatch    (inj_mismatch[0]),
    .inj_parseval_a  (inj_parseval_a[0]),
    .inj_parseval_b  (inj_parseval_b[0]),
    .flt_mismatch    (rck_flt_mismatch[0]),
    .flt_parseval_a  (rck_flt_parseval_a[0]),
    .flt_parseval_b  (rck_flt_parseval_b[0]),
    .verdict         (rck_verdict[0]),
    .verdict_chirp   (rck_verdict_chirp[0]),
    .frame_done      (rck_frame_done[0]),
    .frame_set       (rck_frame_set[0]),
    .frame_chirps    (rck_frame_chirps[0]),
    .chirp_start     (rck_chirp_start[0]),
    .frame_start     (rck_frame_start[0]),
    .fetch_req       (rck_fetch_req[0]),
    .fetch_set       (rck_fetch_set),
    .fetch_bin       (rck_fetch_bin),
    .fetch_valid     (rck_fetch_valid[0]),
    .fetch_data      (rck_fetch_data[0]),
    .stat_sel        (stat_sel),
    .stat_data       (rck_stat_data[0])
  );

  rck u_rck1 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .tap_a_in_valid  (tap_r1_a_in_valid),
    .tap_a_in_sof    (tap_r1_a_in_sof),
    .tap_a_in_soc    (tap_r1_a_in_soc),
    .tap_a_in_data   (tap_r1_a_in_data),
    .tap_a_out_valid (tap_r1_a_out_valid),
    .tap_a_out_sof   (tap_r1_a_out_sof),
    .tap_a_out_soc   (tap_r1_a_out_soc),
    .tap_a_out_data  (tap_r1_a_out_data),
    .tap_b_in_valid  (tap_r1_b_in_valid),
    .tap_b_in_sof    (tap_r1_b_in_sof),
    .tap_b_in_soc    (tap_r1_b_in_soc),
    .tap_b_in_data   (tap_r1_b_in_data),
    .tap_b_out_valid (tap_r1_b_out_valid),
    .tap_b_out_sof   (tap_r1_b_out_sof),
    .tap_b_out_soc   (tap_r1_b_out_soc),
    .tap_b_out_data  (tap_r1_b_out_data),
    .cfg_chirps      (cfg_chirps),
    .cfg_win         (rck_win),
    .inj_mismatch    (inj_mismatch[1]),
    .inj_parseval_a  (inj_parseval_a[1]),
    .inj_parseval_b  (inj_parseval_b[1]),
    .flt_mismatch    (rck_flt_mismatch[1]),
    .flt_parseval_a  (rck_flt_parseval_a[1]),
    .flt_parseval_b  (rck_flt_parseval_b[1]),
    .verdict         (rck_verdict[1]),
    .verdict_chirp   (rck_verdict_chirp[1]),
    .frame_done      (rck_frame_done[1]),
    .frame_set       (rck_frame_set[1]),
    .frame_chirps    (rck_frame_chirps[1]),
    .chirp_start     (rck_chirp_start[1]),
    .frame_start     (rck_frame_start[1]),
    .fetch_req       (rck_fetch_req[1]),
    .fetch_set       (rck_fetch_set),
    .fetch_bin       (rck_fetch_bin),
    .fetch_valid     (rck_fetch_valid[1]),
    .fetch_data      (rck_fetch_data[1]),
    .stat_sel        (stat_sel),
    .stat_data       (rck_stat_data[1])
  );

  rck u_rck2 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .tap_a_in_valid  (tap_r2_a_in_valid),
    .tap_a_in_sof    (tap_r2_a_in_sof),
    .tap_a_in_soc    (tap_r2_a_in_soc),
    .tap_a_in_data   (tap_r2_a_in_data),
    .tap_a_out_valid (tap_r2_a_out_valid),
    .tap_a_out_sof   (tap_r2_a_out_sof),
    .tap_a_out_soc   (tap_r2_a_out_soc),
    .tap_a_out_data  (tap_r2_a_out_data),
    .tap_b_in_valid  (tap_r2_b_in_valid),
    .tap_b_in_sof    (tap_r2_b_in_sof),
    .tap_b_in_soc    (tap_r2_b_in_soc),
    .tap_b_in_data   (tap_r2_b_in_data),
    .tap_b_out_valid (tap_r2_b_out_valid),
    .tap_b_out_sof   (tap_r2_b_out_sof),
    .tap_b_out_soc   (tap_r2_b_out_soc),
    .tap_b_out_data  (tap_r2_b_out_data),
    .cfg_chirps      (cfg_chirps),
    .cfg_win         (rck_win),
    .inj_mismatch    (inj_mismatch[2]),
    .inj_parseval_a  (inj_parseval_a[2]),
    .inj_parseval_b  (inj_parseval_b[2]),
    .flt_mismatch    (rck_flt_mismatch[2]),
    .flt_parseval_a  (rck_flt_parseval_a[2]),
    .flt_parseval_b  (rck_flt_parseval_b[2]),
    .verdict         (rck_verdict[2]),
    .verdict_chirp   (rck_verdict_chirp[2]),
    .frame_done      (rck_frame_done[2]),
    .frame_set       (rck_frame_set[2]),
    .frame_chirps    (rck_frame_chirps[2]),
    .chirp_start     (rck_chirp_start[2]),
    .frame_start     (rck_frame_start[2]),
    .fetch_req       (rck_fetch_req[2]),
    .fetch_set       (rck_fetch_set),
    .fetch_bin       (rck_fetch_bin),
    .fetch_valid     (rck_fetch_valid[2]),
    .fetch_data      (rck_fetch_data[2]),
    .stat_sel        (stat_sel),
    .stat_data       (rck_stat_data[2])
  );

  rck u_rck3 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .tap_a_in_valid  (tap_r3_a_in_valid),
    .tap_a_in_sof    (tap_r3_a_in_sof),
    .tap_a_in_soc    (tap_r3_a_in_soc),
    .tap_a_in_data   (tap_r3_a_in_data),
    .tap_a_out_valid (tap_r3_a_out_valid),
    .tap_a_out_sof   (tap_r3_a_out_sof),
    .tap_a_out_soc   (tap_r3_a_out_soc),
    .tap_a_out_data  (tap_r3_a_out_data),
    .tap_b_in_valid  (tap_r3_b_in_valid),
    .tap_b_in_sof    (tap_r3_b_in_sof),
    .tap_b_in_soc    (tap_r3_b_in_soc),
    .tap_b_in_data   (tap_r3_b_in_data),
    .tap_b_out_valid (tap_r3_b_out_valid),
    .tap_b_out_sof   (tap_r3_b_out_sof),
    .tap_b_out_soc   (tap_r3_b_out_soc),
    .tap_b_out_data  (tap_r3_b_out_data),
    .cfg_chirps      (cfg_chirps),
    .cfg_win         (rck_win),
    .inj_mismatch    (inj_mismatch[3]),
    .inj_parseval_a  (inj_parseval_a[3]),
    .inj_parseval_b  (inj_parseval_b[3]),
    .flt_mismatch    (rck_flt_mismatch[3]),
    .flt_parseval_a  (rck_flt_parseval_a[3]),
    .flt_parseval_b  (rck_flt_parseval_b[3]),
    .verdict         (rck_verdict[3]),
    .verdict_chirp   (rck_verdict_chirp[3]),
    .frame_done      (rck_frame_done[3]),
    .frame_set       (rck_frame_set[3]),
    .frame_chirps    (rck_frame_chirps[3]),
    .chirp_start     (rck_chirp_start[3]),
    .frame_start     (rck_frame_start[3]),
    .fetch_req       (rck_fetch_req[3]),
    .fetch_set       (rck_fetch_set),
    .fetch_bin       (rck_fetch_bin),
    .fetch_valid     (rck_fetch_valid[3]),
    .fetch_data      (rck_fetch_data[3]),
    .stat_sel        (stat_sel),
    .stat_data       (rck_stat_data[3])
  );

  dck u_dck (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:24]),
    .scan_out        (scan_out[29:24]),
    .tap_a_in_valid  (tap_d_a_in_valid),
    .tap_a_in_sof    (tap_d_a_in_sof),
    .tap_a_in_soc    (tap_d_a_in_soc),
    .tap_a_in_data   (tap_d_a_in_data),
    .tap_a_out_valid (tap_d_a_out_valid),
    .tap_a_out_sof   (tap_d_a_out_sof),
    .tap_a_out_soc   (tap_d_a_out_soc),
    .tap_a_out_data  (tap_d_a_out_data),
    .tap_b_in_valid  (tap_d_b_in_valid),
    .tap_b_in_sof    (tap_d_b_in_sof),
    .tap_b_in_soc    (tap_d_b_in_soc),
    .tap_b_in_data   (tap_d_b_in_data),
    .tap_b_out_valid (tap_d_b_out_valid),
    .tap_b_out_sof   (tap_d_b_out_sof),
    .tap_b_out_soc   (tap_d_b_out_soc),
    .tap_b_out_data  (tap_d_b_out_data),
    .cfg_win         (dck_win),
    .inj_mismatch    (inj_mismatch[4]),
    .inj_energy_a    (inj_energy_a),
    .inj_energy_b    (inj_energy_b),
    .rng_done        (rck_frame_done),
    .rng_set         (rck_frame_set),
    .rng_chirps      (rck_frame_chirps[0]),
    .set_ready       (dck_set_ready),
    .dop_done        (dck_dop_done),
    .dop_set         (dck_dop_set),
    .flt_mismatch    (dck_flt_mismatch),
    .flt_energy_a    (dck_flt_energy_a),
    .flt_energy_b    (dck_flt_energy_b),
    .fetch_req       (dck_fetch_req),
    .fetch_slice     (dck_fetch_slice),
    .fetch_bin       (dck_fetch_bin),
    .fetch_set       (dck_fetch_set),
    .fetch_valid     (dck_fetch_valid),
    .fetch_energy    (dck_fetch_energy),
    .log_req         (log_req),
    .log_addr        (log_addr),
    .log_valid       (log_valid),
    .log_data        (log_data),
    .stat_sel        (stat_sel),
    .stat_data       (dck_stat_data)
  );

  // Energy fetch
  lsc_fetch u_fetch (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .request       (dck_fetch_req),
    .request_slice (dck_fetch_slice),
    .request_bin   (dck_fetch_bin),
    .request_set   (dck_fetch_set),
    .energy_valid  (dck_fetch_valid),
    .energy        (dck_fetch_energy),
    .slice_req     (rck_fetch_req),
    .slice_bin     (rck_fetch_bin),
    .slice_set     (rck_fetch_set),
    .slice_valid   (rck_fetch_valid),
    .slice_data    (rck_fetch_data)
  );

  // Frame deadline
  logic [1:0] set_ready_seen;
  logic [1:0] timer_running;
  logic       deadline_expired;

  lsc_deadline u_deadline (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .set_ready      (dck_set_ready),
    .dop_done       (dck_dop_done),
    .dop_set        (dck_dop_set),
    .deadline       (deadline),
    .set_ready_seen (set_ready_seen),
    .running        (timer_running),
    .expired        (deadline_expired)
  );

  // Fault aggregation, FAULT_STATUS order without the reserved bits
  logic [15:0] fault_set;
  logic [15:0] fault_status;

  assign fault_set = {deadline_expired, dck_flt_energy_b, dck_flt_energy_a, rck_flt_parseval_b, rck_flt_parseval_a, dck_flt_mismatch, rck_flt_mismatch};

  lsc_faults u_faults (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .fault_set    (fault_set),
    .fault_clear  (fault_clear),
    .fault_mask   (fault_mask),
    .fault_status (fault_status),
    .flt_lockstep (flt_lockstep),
    .flt_check    (flt_check)
  );

  // Chirp counter and the slices' chirp count
  logic [9:0] chirp_index;

  lsc_chirp_count u_chirp_count (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .frame_start (rck_frame_start[0]),
    .chirp_start (rck_chirp_start[0]),
    .chirps      (chirps),
    .chirp_index (chirp_index),
    .chirp_count (cfg_chirps)
  );

  // Status copies and log handshake
  logic             core_in_reset;
  logic [3:0][31:0] rck_crc_a;
  logic [3:0][31:0] rck_crc_b;
  logic [3:0][15:0] rck_checked;
  logic [3:0][8:0]  rck_last_chirps;
  logic [31:0]      dck_crc_a;
  logic [31:0]      dck_crc_b;
  logic [15:0]      dck_checked;
  logic [7:0]       dck_column;
  logic             log_pending;
  logic             log_answered;
  logic [63:0]      log_word;

  lsc_readback u_readback (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .core_in_reset    (core_in_reset),
    .stat_sel         (stat_sel),
    .rck_stat_data    (rck_stat_data),
    .dck_stat_data    (dck_stat_data),
    .rck_crc_a        (rck_crc_a),
    .rck_crc_b        (rck_crc_b),
    .rck_checked      (rck_checked),
    .rck_frame_chirps (rck_last_chirps),
    .dck_crc_a        (dck_crc_a),
    .dck_crc_b        (dck_crc_b),
    .dck_checked      (dck_checked),
    .dck_column       (dck_column),
    .log_pending      (log_pending),
    .log_req          (log_req),
    .log_valid        (log_valid),
    .log_data         (log_data),
    .log_answered     (log_answered),
    .log_word         (log_word)
  );

  // Register block
  lsc_regs u_regs (
    .clk              (cfg_clk),
    .rst_n            (cfg_reset_n),
    .rst_early_n      (cfg_reset_early_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .chirps           (chirps),
    .rck_win          (rck_win),
    .dck_win          (dck_win),
    .deadline         (deadline),
    .fault_mask       (fault_mask),
    .fault_clear      (fault_clear),
    .inj_mismatch     (inj_mismatch),
    .inj_parseval_a   (inj_parseval_a),
    .inj_parseval_b   (inj_parseval_b),
    .inj_energy_a     (inj_energy_a),
    .inj_energy_b     (inj_energy_b),
    .core_in_reset    (core_in_reset),
    .fault_status     (fault_status),
    .chirp_index      (chirp_index),
    .set_ready        (set_ready_seen),
    .timer_running    (timer_running),
    .rck_crc_a        (rck_crc_a),
    .rck_crc_b        (rck_crc_b),
    .rck_checked      (rck_checked),
    .rck_frame_chirps (rck_last_chirps),
    .dck_crc_a        (dck_crc_a),
    .dck_crc_b        (dck_crc_b),
    .dck_checked      (dck_checked),
    .dck_column       (dck_column),
    .log_pending      (log_pending),
    .log_addr         (log_addr),
    .log_answered     (log_answered),
    .log_word         (log_word)
  );

  // Pass-through
  lsc_passthru u_passthru (
    .clk        (dsp_clk),
    .scan_en    (scan_en),
    .in_data    (pt_in_data),
    .in_valid   (pt_in_valid),
    .in_credit  (pt_in_credit),
    .out_data   (pt_out_data),
    .out_valid  (pt_out_valid),
    .out_credit (pt_out_credit)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[35:30] = 6'd0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[35:30];

endmodule
