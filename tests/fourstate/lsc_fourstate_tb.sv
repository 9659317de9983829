`timescale 1ns/1ps
// Four-state run of lsc: control outputs known once the resets have acted
module lsc_fourstate_tb;

  localparam int RANGE_LATENCY   = 200;
  localparam int DOPPLER_LATENCY = 40;
  localparam int SLICE_SKEW      = 3;
  localparam int COLUMN_BEATS    = 8;

  // Clocks, cfg_clk rising with every second core_clk edge
  logic   core_clk;
  logic   cfg_clk;
  logic   dsp_clk;
  longint core_cycle;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.4444445;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.4444445;
      core_clk = 1'b0;
    end
  end

  initial begin
    dsp_clk = 1'b0;
    #0.37;
    forever begin
      #0.5;
      dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    core_cycle = 0;
    forever begin
      @(posedge core_clk);
      core_cycle++;
    end
  end

  // Ports
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         flt_lockstep;
  logic         flt_check;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [511:0] pt_in_data;
  logic         pt_in_valid;
  logic         pt_in_credit;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic         pt_out_credit;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  // Taps as {valid, sof, soc, data}, engines r0 to r3 and d, sides in and out.
  // Markers and data are unknown in every cycle without a beat.
  localparam logic [66:0] IDLE = {1'b0, 66'bx};

  logic [66:0] a_tap [5][2];
  logic [66:0] a_late [5][2];
  logic [66:0] b_tap [5][2];

  lsc dut (
    .core_clk            (core_clk),
    .cfg_clk             (cfg_clk),
    .dsp_clk             (dsp_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .tap_r0_a_in_valid   (a_tap[0][0][66]),
    .tap_r0_a_in_sof     (a_tap[0][0][65]),
    .tap_r0_a_in_soc     (a_tap[0][0][64]),
    .tap_r0_a_in_data    (a_tap[0][0][63:0]),
    .tap_r0_a_out_valid  (a_tap[0][1][66]),
    .tap_r0_a_out_sof    (a_tap[0][1][65]),
    .tap_r0_a_out_soc    (a_tap[0][1][64]),
    .tap_r0_a_out_data   (a_tap[0][1][63:0]),
    .tap_r0_b_in_valid   (b_tap[0][0][66]),
    .tap_r0_b_in_sof     (b_tap[0][0][65]),
    .tap_r0_b_in_soc     (b_tap[0][0][64]),
    .tap_r0_b_in_data    (b_tap[0][0][63:0]),
    .tap_r0_b_out_valid  (b_tap[0][1][66]),
    .tap_r0_b_out_sof    (b_tap[0][1][65]),
    .tap_r0_b_out_soc    (b_tap[0][1][64]),
    .tap_r0_b_out_data   (b_tap[0][1][63:0]),

    .tap_r1_a_in_valid   (a_tap[1][0][66]),
    .tap_r1_a_in_sof     (a_tap[1][0][65]),
    .tap_r1_a_in_soc     (a_tap[1][0][64]),
    .tap_r1_a_in_data    (a_tap[1][0][63:0]),
    .tap_r1_a_out_valid  (a_tap[1][1][66]),
    .tap_r1_a_out_sof    (a_tap[1][1][65]),
    .tap_r1_a_out_soc    (a_tap[1][1][64]),
    .tap_r1_a_out_data   (a_tap[1][1][63:0]),
    .tap_r1_b_in_valid   (b_tap[1][0][66]),
    .tap_r1_b_in_sof     (b_tap[1][0][65]),
    .tap_r1_b_in_soc     (b_tap[1][0][64]),
    .tap_r1_b_in_data    (b_tap[1][0][63:0]),
    .tap_r1_b_out_valid  (b_tap[1][1][66]),
    .tap_r1_b_out_sof    (b_tap[1][1][65]),
    .tap_r1_b_out_soc    (b_tap[1][1][64]),
    .tap_r1_b_out_data   (b_tap[1][1][63:0]),

    .tap_r2_a_in_valid   (a_tap[2][0][66]),
    .tap_r2_a_in_sof     (a_tap[2][0][65]),
    .tap_r2_a_in_soc     (a_tap[2][0][64]),
    .tap_r2_a_in_data    (a_tap[2][0][63:0]),
    .tap_r2_a_out_valid  (a_tap[2][1][66]),
    .tap_r2_a_out_sof    (a_tap[2][1][65]),
    .tap_r2_a_out_soc    (a_tap[2][1][64]),
    .tap_r2_a_out_data   (a_tap[2][1][63:0]),
    .tap_r2_b_in_valid   (b_tap[2][0][66]),
    .tap_r2_b_in_sof     (b_tap[2][0][65]),
    .tap_r2_b_in_soc     (b_tap[2][0][64]),
    .tap_r2_b_in_data    (b_tap[2][0][63:0]),
    .tap_r2_b_out_valid  (b_tap[2][1][66]),
    .tap_r2_b_out_sof    (b_tap[2][1][65]),
    .tap_r2_b_out_soc    (b_tap[2][1][64]),
    .tap_r2_b_out_data   (b_tap[2][1][63:0]),

    .tap_r3_a_in_valid   (a_tap[3][0][66]),
    .tap_r3_a_in_sof     (a_tap[3][0][65]),
    .tap_r3_a_in_soc     (a_tap[3][0][64]),
    .tap_r3_a_in_data    (a_tap[3][0][63:0]),
    .tap_r3_a_out_valid  (a_tap[3][1][66]),
    .tap_r3_a_out_sof    (a_tap[3][1][65]),
    .tap_r3_a_out_soc    (a_tap[3][1][64]),
    .tap_r3_a_out_data   (a_tap[3][1][63:0]),
    .tap_r3_b_in_valid   (b_tap[3][0][66]),
    .tap_r3_b_in_sof     (b_tap[3][0][65]),
    .tap_r3_b_in_soc     (b_tap[3][0][64]),
    .tap_r3_b_in_data    (b_tap[3][0][63:0]),
    .tap_r3_b_out_valid  (b_tap[3][1][66]),
    .tap_r3_b_out_sof    (b_tap[3][1][65]),
    .tap_r3_b_out_soc    (b_tap[3][1][64]),
    .tap_r3_b_out_data   (b_tap[3][1][63:0]),

    .tap_d_a_in_valid    (a_tap[4][0][66]),
    .tap_d_a_in_sof      (a_tap[4][0][65]),
    .tap_d_a_in_soc      (a_tap[4][0][64]),
    .tap_d_a_in_data     (a_tap[4][0][63:0]),
    .tap_d_a_out_valid   (a_tap[4][1][66]),
    .tap_d_a_out_sof     (a_tap[4][1][65]),
    .tap_d_a_out_soc     (a_tap[4][1][64]),
    .tap_d_a_out_data    (a_tap[4][1][63:0]),
    .tap_d_b_in_valid    (b_tap[4][0][66]),
    .tap_d_b_in_sof      (b_tap[4][0][65]),
    .tap_d_b_in_soc      (b_tap[4][0][64]),
    .tap_d_b_in_data     (b_tap[4][0][63:0]),
    .tap_d_b_out_valid   (b_tap[4][1][66]),
    .tap_d_b_out_sof     (b_tap[4][1][65]),
    .tap_d_b_out_soc     (b_tap[4][1][64]),
    .tap_d_b_out_data    (b_tap[4][1][63:0]),
    .flt_lockstep        (flt_lockstep),
    .flt_check           (flt_check),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awprot       (s_axil_awprot),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arprot       (s_axil_arprot),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .pt_in_data          (pt_in_data),
    .pt_in_valid         (pt_in_valid),
    .pt_in_credit        (pt_in_credit),
    .pt_out_data         (pt_out_data),
    .pt_out_valid        (pt_out_valid),
    .pt_out_credit       (pt_out_credit),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Engines
  // Range engine k plays its chirps from range_start + 3 k, the Doppler engine
  // its columns from doppler_start. Copy B repeats copy A two cycles later.
  longint range_start;
  int     range_chirps;
  longint doppler_start;
  int     doppler_columns;

  function automatic logic [66:0] beat_at(longint offset, int beats, int unit);
    if (offset < 0 || offset >= beats) begin
      return IDLE;
    end
    return {1'b1, offset == 0, offset % unit == 0, $urandom, $urandom};
  endfunction

  initial begin
    range_start = -1_000_000;
    range_chirps = 0;
    doppler_start = -1_000_000;
    doppler_columns = 0;
    for (int e = 0; e < 5; e++) begin
      for (int s = 0; s < 2; s++) begin
        a_tap[e][s] = IDLE;
        a_late[e][s] = IDLE;
        b_tap[e][s] = IDLE;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int e = 0; e < 5; e++) begin
      for (int s = 0; s < 2; s++) begin
        longint offset;
        if (e < 4) begin
          offset = core_cycle - range_start - SLICE_SKEW * e - (s == 1 ? RANGE_LATENCY : 0);
          a_tap[e][s] <= beat_at(offset, 512 * range_chirps, 512);
        end else begin
          offset = core_cycle - doppler_start - (s == 1 ? DOPPLER_LATENCY : 0);
          a_tap[e][s] <= beat_at(offset, COLUMN_BEATS * doppler_columns, COLUMN_BEATS);
        end
        a_late[e][s] <= a_tap[e][s];
        b_tap[e][s] <= a_late[e][s];
      end
    end
  end

  // AXI4-Lite master, payloads unknown while their valid is low
  task automatic axi_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_awprot = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_araddr = 'x;
    s_axil_arprot = 'x;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge cfg_clk);
    #0.05;
    s_axil_awaddr = address;
    s_axil_awprot = 3'b000;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int i = 0; i < 40 && s_axil_awready !== 1'b1; i++) begin
      @(posedge cfg_clk);
    end
    #0.05;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_awprot = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    for (int i = 0; i < 40 && s_axil_bvalid !== 1'b1; i++) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic axi_read(logic [11:0] address);
    @(posedge cfg_clk);
    #0.05;
    s_axil_araddr = address;
    s_axil_arprot = 3'b000;
    s_axil_arvalid = 1'b1;
    for (int i = 0; i < 40 && s_axil_arready !== 1'b1; i++) begin
      @(posedge cfg_clk);
    end
    #0.05;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_arprot = 'x;
    for (int i = 0; i < 40 && s_axil_rvalid !== 1'b1; i++) begin
      @(posedge cfg_clk);
    end
  endtask

  // Judging
  // Control outputs are sampled in the middle of each core cycle, the
  // pass-through's in the middle of each dsp_clk cycle.
  bit judge_core;
  bit judge_pass;
  int unknowns;
  int samples;

  function automatic void report(string name, logic [1:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    if (judge_core) begin
      samples++;
      if ($isunknown(flt_lockstep)) report("flt_lockstep", flt_lockstep);
      if ($isunknown(flt_check)) report("flt_check", flt_check);
      if ($isunknown(s_axil_awready)) report("s_axil_awready", s_axil_awready);
      if ($isunknown(s_axil_wready)) report("s_axil_wready", s_axil_wready);
      if ($isunknown(s_axil_bvalid)) report("s_axil_bvalid", s_axil_bvalid);
      if ($isunknown(s_axil_bresp)) report("s_axil_bresp", s_axil_bresp);
      if ($isunknown(s_axil_arready)) report("s_axil_arready", s_axil_arready);
      if ($isunknown(s_axil_rvalid)) report("s_axil_rvalid", s_axil_rvalid);
      if ($isunknown(s_axil_rresp)) report("s_axil_rresp", s_axil_rresp);
    end
  end

  always @(negedge dsp_clk) begin
    if (judge_pass) begin
      samples++;
      if ($isunknown(pt_out_valid)) report("pt_out_valid", pt_out_valid);
      if ($isunknown(pt_in_credit)) report("pt_in_credit", pt_in_credit);
    end
  end

  // Pass-through neighbours
  // Valid and credit are unknown until dsp_clk edge 5, and the outputs must
  // be known two edges later.
  bit pass_traffic;

  initial begin
    pt_in_valid = 1'bx;
    pt_out_credit = 1'bx;
    pt_in_data = 'x;
    pass_traffic = 1'b0;
    repeat (5) @(posedge dsp_clk);
    #0.1;
    pt_in_valid = 1'b0;
    pt_out_credit = 1'b0;
    repeat (2) @(posedge dsp_clk);
    #0.1;
    judge_pass = 1'b1;

    // No word has passed yet, so pt_out_data must still be unknown. A
    // two-state run would fail here.
    if (!$isunknown(pt_out_data)) begin
      $error("pt_out_data is %h before any valid word", pt_out_data);
    end
    forever begin
      @(posedge dsp_clk);
      #0.1;
      pt_in_valid = pass_traffic && $urandom_range(1);
      pt_in_data = pt_in_valid ? {16{$urandom}} : 'x;
      pt_out_credit = pass_traffic && $urandom_range(1);
    end
  end

  // Run
  initial begin
    judge_core = 1'b0;
    judge_pass = 1'b0;
    unknowns = 0;
    samples = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axi_idle();

    // Both resets from power-up at their minimum length. They have acted on
    // every control output well within 16 core cycles.
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        judge_core = 1'b1;
        repeat (16) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (32) @(posedge cfg_clk);
        #0.1;
        cfg_rst_n = 1'b1;
      end
    join
    pass_traffic = 1'b1;
    repeat (8) @(posedge cfg_clk);

    // Registers, then two range chirps on every slice and a short Doppler run
    axi_write(12'h004, 32'd16);
    axi_write(12'h00C, 32'd3000);
    axi_read(12'h000);
    axi_read(12'h020);
    range_start = core_cycle + 10;
    range_chirps = 2;
    doppler_start = range_start + 2 * 512 + RANGE_LATENCY + 100;
    doppler_columns = 64;
    axi_read(12'h01C);
    axi_read(12'h108);

    // A forced mismatch, held through a clear, then removed and cleared
    axi_write(12'h018, 32'h0000_0001);
    axi_read(12'h010);
    axi_write(12'h010, 32'hFFFF_FFFF);
    axi_write(12'h018, 32'h0);
    axi_write(12'h010, 32'hFFFF_FFFF);

    // Core reset alone in mid-chirp
    wait (core_cycle >= range_start + 700);
    #0.1;
    core_rst_n = 1'b0;
    axi_read(12'h808);
    repeat (32) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    axi_read(12'h010);

    // Log reads during Doppler traffic, and a register block reset under one
    wait (core_cycle >= doppler_start + 100);
    axi_read(12'h800);
    axi_read(12'h14C);
    fork
      axi_read(12'h80C);
      begin
        repeat (2) @(posedge cfg_clk);
        #0.1;
        cfg_rst_n = 1'b0;
        repeat (32) @(posedge cfg_clk);
        #0.1;
        cfg_rst_n = 1'b1;
      end
    join
    axi_idle();
    repeat (8) @(posedge cfg_clk);
    axi_write(12'h014, 32'h0000_0010);
    axi_read(12'h148);
    wait (core_cycle >= doppler_start + COLUMN_BEATS * doppler_columns + DOPPLER_LATENCY + 50);
    axi_read(12'h010);
    repeat (20) @(posedge core_clk);

    if (unknowns == 0) begin
      $display("FOURSTATE PASS: %0d samples of the control outputs over %0d core cycles, none unknown", samples,
               core_cycle);
    end else begin
      $error("FOURSTATE FAIL: %0d unknown samples of %0d", unknowns, samples);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("FOURSTATE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
