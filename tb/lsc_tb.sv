`timescale 1ns/1ps
// Top-level testbench of the lockstep checker
module lsc_tb;
  import lsc_tb_pkg::*;

  localparam int SLICE_SKEW = 3;

  // Clocks and resets
  real    core_period;
  logic   core_clk;
  logic   cfg_clk;
  logic   dsp_clk;
  logic   core_rst_n;
  logic   cfg_rst_n;
  longint core_cycle;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycle = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.888889;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // dsp_clk runs on its own phase, unrelated to the other two
  initial begin
    dsp_clk = 1'b0;
    #0.37;
    forever begin
      #0.5;
      dsp_clk = ~dsp_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Engine taps
  logic        tap_r0_a_in_valid;
  logic        tap_r0_a_in_sof;
  logic        tap_r0_a_in_soc;
  logic [63:0] tap_r0_a_in_data;
  logic        tap_r0_a_out_valid;
  logic        tap_r0_a_out_sof;
  logic        tap_r0_a_out_soc;
  logic [63:0] tap_r0_a_out_data;
  logic        tap_r0_b_in_valid;
  logic        tap_r0_b_in_sof;
  logic        tap_r0_b_in_soc;
  logic [63:0] tap_r0_b_in_data;
  logic        tap_r0_b_out_valid;
  logic        tap_r0_b_out_sof;
  logic        tap_r0_b_out_soc;
  logic [63:0] tap_r0_b_out_data;

  logic        tap_r1_a_in_valid;
  logic        tap_r1_a_in_sof;
  logic        tap_r1_a_in_soc;
  logic [63:0] tap_r1_a_in_data;
  logic        tap_r1_a_out_valid;
  logic        tap_r1_a_out_sof;
  logic        tap_r1_a_out_soc;
  logic [63:0] tap_r1_a_out_data;
  logic        tap_r1_b_in_valid;
  logic        tap_r1_b_in_sof;
  logic        tap_r1_b_in_soc;
  logic [63:0] tap_r1_b_in_data;
  logic        tap_r1_b_out_valid;
  logic        tap_r1_b_out_sof;
  logic        tap_r1_b_out_soc;
  logic [63:0] tap_r1_b_out_data;

  logic        tap_r2_a_in_valid;
  logic        tap_r2_a_in_sof;
  logic        tap_r2_a_in_soc;
  logic [63:0] tap_r2_a_in_data;
  logic        tap_r2_a_out_valid;
  logic        tap_r2_a_out_sof;
  logic        tap_r2_a_out_soc;
  logic [63:0] tap_r2_a_out_data;
  logic        tap_r2_b_in_valid;
  logic        tap_r2_b_in_sof;
  logic        tap_r2_b_in_soc;
  logic [63:0] tap_r2_b_in_data;
  logic        tap_r2_b_out_valid;
  logic        tap_r2_b_out_sof;
  logic        tap_r2_b_out_soc;
  logic [63:0] tap_r2_b_out_data;

  logic        tap_r3_a_in_valid;
  logic        tap_r3_a_in_sof;
  logic        tap_r3_a_in_soc;
  logic [63:0] tap_r3_a_in_data;
  logic        tap_r3_a_out_valid;
  logic        tap_r3_a_out_sof;
  logic        tap_r3_a_out_soc;
  logic [63:0] tap_r3_a_out_data;
  logic        tap_r3_b_in_valid;
  logic        tap_r3_b_in_sof;
  logic        tap_r3_b_in_soc;
  logic [63:0] tap_r3_b_in_data;
  logic        tap_r3_b_out_valid;
  logic        tap_r3_b_out_sof;
  logic        tap_r3_b_out_soc;
  logic [63:0] tap_r3_b_out_data;

  logic        tap_d_a_in_valid;
  logic        tap_d_a_in_sof;
  logic        tap_d_a_in_soc;
  logic [63:0] tap_d_a_in_data;
  logic        tap_d_a_out_valid;
  logic        tap_d_a_out_sof;
  logic        tap_d_a_out_soc;
  logic [63:0] tap_d_a_out_data;
  logic        tap_d_b_in_valid;
  logic        tap_d_b_in_sof;
  logic        tap_d_b_in_soc;
  logic [63:0] tap_d_b_in_data;
  logic        tap_d_b_out_valid;
  logic        tap_d_b_out_sof;
  logic        tap_d_b_out_soc;
  logic [63:0] tap_d_b_out_data;


  // Faults, AXI4-Lite, pass-through and scan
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

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  lsc dut (.*);

  lsc_tb_engine #(.DEPTH(RANGE_DEPTH), .LATENCY(RANGE_LATENCY)) u_range0 (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .a_in_valid  (tap_r0_a_in_valid),
    .a_in_sof    (tap_r0_a_in_sof),
    .a_in_soc    (tap_r0_a_in_soc),
    .a_in_data   (tap_r0_a_in_data),
    .a_out_valid (tap_r0_a_out_valid),
    .a_out_sof   (tap_r0_a_out_sof),
    .a_out_soc   (tap_r0_a_out_soc),
    .a_out_data  (tap_r0_a_out_data),
    .b_in_valid  (tap_r0_b_in_valid),
    .b_in_sof    (tap_r0_b_in_sof),
    .b_in_soc    (tap_r0_b_in_soc),
    .b_in_data   (tap_r0_b_in_data),
    .b_out_valid (tap_r0_b_out_valid),
    .b_out_sof   (tap_r0_b_out_sof),
    .b_out_soc   (tap_r0_b_out_soc),
    .b_out_data  (tap_r0_b_out_data)
  );

  lsc_tb_engine #(.DEPTH(RANGE_DEPTH), .LATENCY(RANGE_LATENCY)) u_range1 (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .a_in_valid  (tap_r1_a_in_valid),
    .a_in_sof    (tap_r1_a_in_sof),
    .a_in_soc    (tap_r1_a_in_soc),
    .a_in_data   (tap_r1_a_in_data),
    .a_out_valid (tap_r1_a_out_valid),
    .a_out_sof   (tap_r1_a_out_sof),
    .a_out_soc   (tap_r1_a_out_soc),
    .a_out_data  (tap_r1_a_out_data),
    .b_in_valid  (tap_r1_b_in_valid),
    .b_in_sof    (tap_r1_b_in_sof),
    .b_in_soc    (tap_r1_b_in_soc),
    .b_in_data   (tap_r1_b_in_data),
    .b_out_valid (tap_r1_b_out_valid),
    .b_out_sof   (tap_r1_b_out_sof),
    .b_out_soc   (tap_r1_b_out_soc),
    .b_out_data  (tap_r1_b_out_data)
  );

  lsc_tb_engine #(.DEPTH(RANGE_DEPTH), .LATENCY(RANGE_LATENCY)) u_range2 (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .a_in_valid  (tap_r2_a_in_valid),
    .a_in_sof    (tap_r2_a_in_sof),
    .a_in_soc    (tap_r2_a_in_soc),
    .a_in_data   (tap_r2_a_in_data),
    .a_out_valid (tap_r2_a_out_valid),
    .a_out_sof   (tap_r2_a_out_sof),
    .a_out_soc   (tap_r2_a_out_soc),
    .a_out_data  (tap_r2_a_out_data),
    .b_in_valid  (tap_r2_b_in_valid),
    .b_in_sof    (tap_r2_b_in_sof),
    .b_in_soc    (tap_r2_b_in_soc),
    .b_in_data   (tap_r2_b_in_data),
    .b_out_valid (tap_r2_b_out_valid),
    .b_out_sof   (tap_r2_b_out_sof),
    .b_out_soc   (tap_r2_b_out_soc),
    .b_out_data  (tap_r2_b_out_data)
  );

  lsc_tb_engine #(.DEPTH(RANGE_DEPTH), .LATENCY(RANGE_LATENCY)) u_range3 (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .a_in_valid  (tap_r3_a_in_valid),
    .a_in_sof    (tap_r3_a_in_sof),
    .a_in_soc    (tap_r3_a_in_soc),
    .a_in_data   (tap_r3_a_in_data),
    .a_out_valid (tap_r3_a_out_valid),
    .a_out_sof   (tap_r3_a_out_sof),
    .a_out_soc   (tap_r3_a_out_soc),
    .a_out_data  (tap_r3_a_out_data),
    .b_in_valid  (tap_r3_b_in_valid),
    .b_in_sof    (tap_r3_b_in_sof),
    .b_in_soc    (tap_r3_b_in_soc),
    .b_in_data   (tap_r3_b_in_data),
    .b_out_valid (tap_r3_b_out_valid),
    .b_out_sof   (tap_r3_b_out_sof),
    .b_out_soc   (tap_r3_b_out_soc),
    .b_out_data  (tap_r3_b_out_data)
  );

  lsc_tb_engine #(.DEPTH(DOPPLER_DEPTH), .LATENCY(DOPPLER_LATENCY)) u_doppler (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .a_in_valid  (tap_d_a_in_valid),
    .a_in_sof    (tap_d_a_in_sof),
    .a_in_soc    (tap_d_a_in_soc),
    .a_in_data   (tap_d_a_in_data),
    .a_out_valid (tap_d_a_out_valid),
    .a_out_sof   (tap_d_a_out_sof),
    .a_out_soc   (tap_d_a_out_soc),
    .a_out_data  (tap_d_a_out_data),
    .b_in_valid  (tap_d_b_in_valid),
    .b_in_sof    (tap_d_b_in_sof),
    .b_in_soc    (tap_d_b_in_soc),
    .b_in_data   (tap_d_b_in_data),
    .b_out_valid (tap_d_b_out_valid),
    .b_out_sof   (tap_d_b_out_sof),
    .b_out_soc   (tap_d_b_out_soc),
    .b_out_data  (tap_d_b_out_data)
  );


  lsc_tb_axil_master u_axi (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .core_cycle (core_cycle),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  lsc_tb_passthru u_pt (
    .clk        (dsp_clk),
    .in_data    (pt_in_data),
    .in_valid   (pt_in_valid),
    .in_credit  (pt_in_credit),
    .out_data   (pt_out_data),
    .out_valid  (pt_out_valid),
    .out_credit (pt_out_credit)
  );

  // Bookkeeping
  int     errors;
  int     revision;
  int     mask_set;
  logic [31:0] id_expected;
  longint watchdog_limit;
  string  test_name;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_limit) begin
      $error("watchdog: %s still running after %0d core cycles", test_name, watchdog_limit);
      $finish;
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (core_cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Fault pins, high only where a phase allows it
  bit     judge_pins;
  bit     lockstep_allowed;
  bit     check_allowed;
  bit     lockstep_before;
  bit     check_before;
  longint lockstep_rise;
  longint lockstep_fall;
  int     check_rises;
  int     pin_reports;

  always @(posedge core_clk) begin
    if (flt_lockstep === 1'b1 && !lockstep_before) begin
      lockstep_rise = core_cycle;
    end
    if (flt_lockstep === 1'b0 && lockstep_before) begin
      lockstep_fall = core_cycle;
    end
    if (flt_check === 1'b1 && !check_before) begin
      check_rises++;
    end
    lockstep_before = flt_lockstep === 1'b1;
    check_before = flt_check === 1'b1;
    if (judge_pins && pin_reports < 4) begin
      if (flt_lockstep !== 1'b0 && !lockstep_allowed) begin
        pin_reports++;
        fail($sformatf("flt_lockstep is %b at edge %0d with no mismatch in flight", flt_lockstep, core_cycle));
      end
      if (flt_check !== 1'b0 && !check_allowed) begin
        pin_reports++;
        fail($sformatf("flt_check is %b at edge %0d with no check fault expected", flt_check, core_cycle));
      end
    end
  end

  // Column 0 of each Doppler frame on copy A's taps, which DCK's frame
  // trackers follow three cycles later. A tracker's beat count stops at 255
  // only in a column 0 of 256 beats or more, and a column holds N/2 beats, so
  // the bench fails where its own traffic makes one longer than 128.
  localparam int COLUMN_LIMIT = MAX_CHIRPS / 2;
  int first_column [2];
  int longest_first_column;

  function automatic void track_first_column(int side, string name, logic valid, logic sof, logic soc);
    if (core_rst_n !== 1'b1) begin
      first_column[side] = 0;
    end else if (valid === 1'b1 && sof === 1'b1) begin
      first_column[side] = 1;
    end else if (valid === 1'b1 && soc === 1'b1) begin
      first_column[side] = 0;
    end else if (valid === 1'b1 && first_column[side] > 0) begin
      first_column[side]++;
    end
    if (first_column[side] > longest_first_column) begin
      longest_first_column = first_column[side];
    end
    if (first_column[side] == COLUMN_LIMIT + 1) begin
      fail($sformatf("Doppler %s side: column 0 runs past %0d beats at edge %0d", name, COLUMN_LIMIT, core_cycle));
    end
  endfunction

  always @(posedge core_clk) begin
    track_first_column(SIDE_IN, "input", tap_d_a_in_valid, tap_d_a_in_sof, tap_d_a_in_soc);
    track_first_column(SIDE_OUT, "output", tap_d_a_out_valid, tap_d_a_out_sof, tap_d_a_out_soc);
  end

  // Register access
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03h answered %b", address, response));
    end
  endtask

  task automatic read_stamped(input logic [11:0] address, output logic [31:0] data, output longint accepted);
    logic [1:0] response;
    bit dropped;
    u_axi.read_at(address, data, response, accepted, dropped, 1'b0);
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03h answered %b (dropped %b)", address, response, dropped));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, 4'hF, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, response));
    end
  endtask

  task automatic write_stamped(input logic [11:0] address, input logic [31:0] data, output longint accepted);
    logic [1:0] response;
    bit dropped;
    u_axi.write_at(address, data, 4'hF, response, accepted, dropped, 1'b0);
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %b (dropped %b)", data, address, response, dropped));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %b, expected %b", what, data, address, response,
                     expected));
    end
  endtask

  task automatic read_expect_error(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== RESP_SLVERR || data !== 32'h0) begin
      fail($sformatf("%s: read of 0x%03h answered %b with 0x%08h, expected SLVERR and 0", what, address,
                     response, data));
    end
  endtask

  task automatic clear_faults();
    write_reg(REG_FAULT_STATUS, 32'hFFFF_FFFF);
  endtask

  // FIRST_FAIL, which revision 0 leaves unmapped
  function automatic logic [31:0] first_fail_word(int slice, int chirp);
    return FIRST_FAIL_HELD | (32'(slice) << FIRST_FAIL_SLICE) | 32'(chirp);
  endfunction

  function automatic void check_first_fail(logic [31:0] data, logic [1:0] response, logic [31:0] expected,
                                           string what);
    if (revision == 0) begin
      if (response !== RESP_SLVERR || data !== 32'h0) begin
        fail($sformatf("%s: read of unmapped 0x024 answered %b with 0x%08h, expected SLVERR and 0", what, response,
                       data));
      end
    end else if (response !== RESP_OKAY || data !== expected) begin
      fail($sformatf("%s: FIRST_FAIL read %b with 0x%08h, expected 0x%08h", what, response, data, expected));
    end
  endfunction

  task automatic expect_first_fail(logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    u_axi.read(REG_FIRST_FAIL, data, response);
    check_first_fail(data, response, expected, what);
  endtask

  task automatic write_first_fail(logic [31:0] data, logic [3:0] strobe, string what);
    write_expect(REG_FIRST_FAIL, data, strobe, revision == 0 ? RESP_SLVERR : RESP_OKAY, what);
  endtask

  // Parseval verdict of one copy by the rule of the design's revision
  function automatic bit parseval_fails(longint energy_in, longint energy_out, int window);
    longint difference;
    difference = 4 * energy_out - energy_in;
    if (difference < 0) begin
      difference = -difference;
    end
    return difference > (energy_in >> window) && (revision == 0 || difference >= PARSEVAL_FLOOR);
  endfunction

  // Engines by number: 0 to 3 range, 4 Doppler
  task automatic engine_play(int engine, longint start, int index, int units, int unit_beats, bit sof,
                             bit input_only = 1'b0);
    case (engine)
      0: u_range0.play(start, index, units, unit_beats, sof, input_only);
      1: u_range1.play(start, index, units, unit_beats, sof, input_only);
      2: u_range2.play(start, index, units, unit_beats, sof, input_only);
      3: u_range3.play(start, index, units, unit_beats, sof, input_only);
      default: u_doppler.play(start, index, units, unit_beats, sof, input_only);
    endcase
  endtask

  task automatic range_put(int index, logic [63:0] in_word, logic [63:0] out_word);
    u_range0.put(index, in_word, out_word);
    u_range1.put(index, in_word, out_word);
    u_range2.put(index, in_word, out_word);
    u_range3.put(index, in_word, out_word);
  endtask

  task automatic engine_play_output(int engine, longint start, int index, int units, int unit_beats, bit sof);
    case (engine)
      0: u_range0.play_output(start, index, units, unit_beats, sof);
      1: u_range1.play_output(start, index, units, unit_beats, sof);
      2: u_range2.play_output(start, index, units, unit_beats, sof);
      default: u_range3.play_output(start, index, units, unit_beats, sof);
    endcase
  endtask

  task automatic engine_latency(int engine, int cycles);
    case (engine)
      0: u_range0.set_latency(cycles);
      1: u_range1.set_latency(cycles);
      2: u_range2.set_latency(cycles);
      default: u_range3.set_latency(cycles);
    endcase
  endtask

  task automatic range_latency(int cycles);
    u_range0.set_latency(cycles);
    u_range1.set_latency(cycles);
    u_range2.set_latency(cycles);
    u_range3.set_latency(cycles);
  endtask

  task automatic engine_corrupt_at(int engine, int side, int kind, int bit_index, longint when,
                                   output longint launched);
    case (engine)
      0: u_range0.corrupt_at(side, kind, bit_index, when, launched);
      1: u_range1.corrupt_at(side, kind, bit_index, when, launched);
      2: u_range2.corrupt_at(side, kind, bit_index, when, launched);
      3: u_range3.corrupt_at(side, kind, bit_index, when, launched);
      default: u_doppler.corrupt_at(side, kind, bit_index, when, launched);
    endcase
  endtask

  function automatic bit engine_next_done(int engine, output longint at, output int index);
    case (engine)
      0: return u_range0.next_done(at, index);
      1: return u_range1.next_done(at, index);
      2: return u_range2.next_done(at, index);
      3: return u_range3.next_done(at, index);
      default: return u_doppler.next_done(at, index);
    endcase
  endfunction

  function automatic void engines_forget();
    longint at;
    int index;
    for (int engine = 0; engine < 5; engine++) begin
      while (engine_next_done(engine, at, index)) begin
      end
    end
  endfunction

  // A copy mismatch must be on flt_lockstep for the safety island's edge t+6
  int     mismatch_checks;
  longint last_launched;

  task automatic check_lockstep_by(longint launched, string what);
    wait_until(launched + 6);
    if (flt_lockstep !== 1'b1) begin
      fail($sformatf("%s: copy B launched at edge %0d, flt_lockstep still low at edge %0d", what, launched,
                     launched + 6));
    end
    mismatch_checks++;
  endtask

  task automatic make_mismatch(int engine, int side, int kind, int bit_index, longint when, bit timed,
                               output longint launched);
    string what;
    what = $sformatf("engine %0d %s %s", engine, side == SIDE_IN ? "in" : "out", flip_name(kind));
    engine_corrupt_at(engine, side, kind, bit_index, when, launched);
    last_launched = launched;
    if (timed) begin
      fork
        begin
          longint at = launched;
          string label = what;
          check_lockstep_by(at, label);
        end
      join_none
    end
  endtask

  // Case files
  string       case_name;
  int          frames;
  int          doppler_frames;
  int          sq_width;
  int          total_chirps;
  int          chirps [MAX_FRAMES];
  int          doppler_source [MAX_FRAMES];
  bit          doppler_checked [MAX_FRAMES];
  int          range_base [MAX_FRAMES];
  int          doppler_base [MAX_FRAMES];
  logic [31:0] params [64];
  logic [31:0] exp_crc [64];
  logic [63:0] exp_log [MAX_FRAMES * 64];
  logic [7:0]  exp_parseval [4 * RANGE_DEPTH / CHIRP_BEATS];
  logic [7:0]  exp_energy [MAX_FRAMES * 1024];
  logic [31:0] exp_status [1];
  logic [7:0]  bench_expect [BENCH_CHIRPS];

  function automatic string case_file(string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  task automatic load_case(string name);
    int range_words;
    int doppler_words;
    case_name = name;
    for (int i = 0; i < 64; i++) begin
      params[i] = 32'hFFFF_FFFF;
    end
    $readmemh(case_file("params.hex"), params);
    frames = int'(params[0]);
    doppler_frames = int'(params[1]);
    if (frames < 1 || frames > MAX_FRAMES || doppler_frames < 0 || doppler_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: params.hex missing or malformed (%0d range, %0d Doppler frames)", name, frames,
                     doppler_frames));
      return;
    end
    total_chirps = 0;
    for (int f = 0; f < frames; f++) begin
      chirps[f] = int'(params[2 + f]);
      range_base[f] = total_chirps * CHIRP_BEATS;
      total_chirps += chirps[f];
      if (chirps[f] < 16 || chirps[f] > MAX_CHIRPS || chirps[f] % 4 != 0) begin
        fail($sformatf("case %s: frame %0d has %0d chirps", name, f, chirps[f]));
      end
    end
    doppler_words = 0;
    for (int d = 0; d < doppler_frames; d++) begin
      doppler_source[d] = int'(params[2 + frames + d]);
      doppler_checked[d] = params[2 + frames + doppler_frames + d][0];
      doppler_base[d] = doppler_words;
      if (doppler_source[d] >= frames || (d > 0 && doppler_source[d] < doppler_source[d - 1])) begin
        fail($sformatf("case %s: Doppler frame %0d reads range frame %0d", name, d, doppler_source[d]));
        return;
      end
      doppler_words += COLUMNS * chirps[doppler_source[d]] / 2;
    end
    sq_width = int'(params[2 + frames + 2 * doppler_frames]);
    if (sq_width < 12 || sq_width > 16) begin
      fail($sformatf("case %s: SQ_WIDTH %0d in params.hex", name, sq_width));
    end
    range_words = total_chirps * CHIRP_BEATS;
    if (range_words > RANGE_DEPTH || doppler_words > DOPPLER_DEPTH) begin
      fail($sformatf("case %s is larger than the testbench memories", name));
      return;
    end

    u_range0.load(case_file("r0_in.hex"), case_file("r0_out.hex"), range_words);
    u_range1.load(case_file("r1_in.hex"), case_file("r1_out.hex"), range_words);
    u_range2.load(case_file("r2_in.hex"), case_file("r2_out.hex"), range_words);
    u_range3.load(case_file("r3_in.hex"), case_file("r3_out.hex"), range_words);
    if (doppler_frames > 0) begin
      u_doppler.load(case_file("d_in.hex"), case_file("d_out.hex"), doppler_words);
    end

    // Expected results, each checked for its last word
    exp_crc[4 * frames + doppler_frames - 1] = 32'h5A5A_C3C3;
    exp_parseval[4 * total_chirps - 1] = 8'hA5;
    exp_status[0] = 32'h5A5A_C3C3;
    $readmemh(case_file("exp_crc.hex"), exp_crc);
    $readmemh(case_file("exp_parseval.hex"), exp_parseval);
    $readmemh(case_file("exp_status.hex"), exp_status);
    if (exp_crc[4 * frames + doppler_frames - 1] === 32'h5A5A_C3C3 || exp_parseval[4 * total_chirps - 1] === 8'hA5
        || exp_status[0] === 32'h5A5A_C3C3) begin
      fail($sformatf("case %s: expected CRC, Parseval or status file missing or short", name));
    end
    if (doppler_frames > 0) begin
      exp_log[64 * doppler_frames - 1] = SENTINEL;
      exp_energy[1024 * doppler_frames - 1] = 8'hA5;
      $readmemh(case_file("exp_log.hex"), exp_log);
      $readmemh(case_file("exp_energy.hex"), exp_energy);
      if (exp_log[64 * doppler_frames - 1] === SENTINEL || exp_energy[1024 * doppler_frames - 1] === 8'hA5) begin
        fail($sformatf("case %s: expected log or energy file missing or short", name));
      end
    end
    $display("case %s: %0d range frames, %0d Doppler frames, SQ_WIDTH %0d", name, frames, doppler_frames, sq_width);
  endtask

  // Schedule of a case
  typedef struct {
    longint start;
    int     frame_gap;
    int     chirp_gap;
    int     doppler_delay;
    int     doppler_gap;
    int     range_period;
    int     range_frames;
    int     doppler_frames;
    int     doppler_cut;
    int     doppler_abandon;
    longint finish;
  } plan_t;

  localparam int WITH_FIGURE     = 1;
  localparam int WITH_CRC_RACE   = 2;
  localparam int WITH_DEADLINE   = 4;
  localparam int WITH_CHIRPS     = 8;
  localparam int WITH_TIMERS_OFF = 16;
  localparam int WITH_WINDOW     = 32;

  int     played_frames;
  int     played_doppler;
  int     complete_doppler;
  longint chirp_in_start [MAX_FRAMES][MAX_CHIRPS][4];
  longint range_out_first [MAX_FRAMES][4];
  longint range_out_last [MAX_FRAMES][4];
  longint range_end [MAX_FRAMES];
  longint doppler_in_start [MAX_FRAMES];
  longint doppler_in_last [MAX_FRAMES];
  longint doppler_out_last [MAX_FRAMES];
  longint abandoned_start;
  int     abandoned_columns;
  bit     bus_reserved;

  function automatic plan_t default_plan();
    plan_t plan;
    plan.start = core_cycle + 100;
    plan.frame_gap = 0;
    plan.chirp_gap = 0;
    plan.doppler_delay = 0;
    plan.doppler_gap = 0;
    plan.range_period = 0;
    plan.range_frames = 0;
    plan.doppler_frames = -1;
    plan.doppler_cut = 0;
    plan.doppler_abandon = 0;
    plan.finish = 0;
    return plan;
  endfunction

  function automatic int chirp_gap_after(int frame, int chirp, int largest);
    if (largest == 0) begin
      return 0;
    end
    return (chirp * 5 + frame * 3 + 1) % (largest + 1);
  endfunction

  function automatic int column_beats(int doppler);
    return chirps[doppler_source[doppler]] / 2;
  endfunction

  function automatic void build_schedule(plan_t plan);
    longint next_start;
    played_frames = plan.range_frames > 0 ? plan.range_frames : frames;
    abandoned_columns = plan.doppler_abandon;
    played_doppler = plan.doppler_frames >= 0 ? plan.doppler_frames : doppler_frames;
    complete_doppler = plan.doppler_cut > 0 ? played_doppler - 1 : played_doppler;
    next_start = plan.start;
    for (int f = 0; f < played_frames; f++) begin
      longint frame_start;
      frame_start = f > 0 ? next_start + plan.frame_gap : next_start;
      if (plan.range_period > 0) begin
        frame_start = plan.start + longint'(f) * plan.range_period;
      end

      // Range frame f+2 waits for the end of the Doppler frame that reads f
      for (int d = 0; d < played_doppler; d++) begin
        if (doppler_source[d] == f - 2 && doppler_out_last[d] + 1 > frame_start) begin
          frame_start = doppler_out_last[d] + 1;
        end
      end

      range_end[f] = 0;
      for (int k = 0; k < 4; k++) begin
        longint at;
        at = frame_start + SLICE_SKEW * k;
        range_out_first[f][k] = at + RANGE_LATENCY;
        for (int c = 0; c < chirps[f]; c++) begin
          chirp_in_start[f][c][k] = at;
          at += CHIRP_BEATS;
          if (c < chirps[f] - 1) begin
            at += chirp_gap_after(f, c, plan.chirp_gap);
          end
        end
        range_out_last[f][k] = at - 1 + RANGE_LATENCY;
        if (range_out_last[f][k] > range_end[f]) begin
          range_end[f] = range_out_last[f][k];
        end
      end
      next_start = chirp_in_start[f][chirps[f] - 1][0] + CHIRP_BEATS;

      // Doppler frame d starts 64 cycles after the last cube write of its range frame
      for (int d = 0; d < played_doppler; d++) begin
        if (doppler_source[d] == f) begin
          longint start;
          start = range_end[f] + DOPPLER_AFTER_RANGE + plan.doppler_delay;
          if (d > 0 && doppler_in_last[d - 1] + 1 + plan.doppler_gap > start) begin
            start = doppler_in_last[d - 1] + 1 + plan.doppler_gap;
          end
          if (d == 0 && plan.doppler_abandon > 0) begin
            abandoned_start = start;
            start += longint'(plan.doppler_abandon) * column_beats(d);
          end
          doppler_in_start[d] = start;
          doppler_in_last[d] = start + longint'(COLUMNS) * column_beats(d) - 1;
          doppler_out_last[d] = doppler_in_last[d] + DOPPLER_LATENCY;
        end
      end
    end
  endfunction

  task automatic queue_traffic();
    for (int f = 0; f < played_frames; f++) begin
      for (int c = 0; c < chirps[f]; c++) begin
        for (int k = 0; k < 4; k++) begin
          engine_play(k, chirp_in_start[f][c][k], range_base[f] + c * CHIRP_BEATS, 1, CHIRP_BEATS, c == 0);
        end
      end
    end
    if (abandoned_columns > 0) begin
      u_doppler.play(abandoned_start, doppler_base[0], abandoned_columns, column_beats(0), 1'b1);
    end
    for (int d = 0; d < played_doppler; d++) begin
      u_doppler.play(doppler_in_start[d], doppler_base[d], COLUMNS, column_beats(d), 1'b1);
    end
    check_data_rules();
  endtask

  // The engines' side of the contract, so that a schedule cannot test the checker outside it
  function automatic void check_data_rules();
    for (int d = 0; d < played_doppler; d++) begin
      int f;
      f = doppler_source[d];
      if (doppler_in_start[d] < range_end[f] + DOPPLER_AFTER_RANGE
          || (abandoned_columns > 0 && d == 0 && abandoned_start < range_end[f] + DOPPLER_AFTER_RANGE)) begin
        fail($sformatf("schedule: Doppler frame %0d starts too soon after range frame %0d", d, f));
      end
      if (f + 1 < played_frames && doppler_in_start[d] >= range_end[f + 1]) begin
        fail($sformatf("schedule: Doppler frame %0d starts after the last cube write of range frame %0d", d, f + 1));
      end
      if (f + 2 < played_frames && chirp_in_start[f + 2][0][0] <= doppler_out_last[d]) begin
        fail($sformatf("schedule: range frame %0d starts before Doppler frame %0d ends", f + 2, d));
      end
    end
    for (int f = 0; f < played_frames; f++) begin
      if (chirp_in_start[f][0][3] - chirp_in_start[f][0][0] >= CHIRP_BEATS) begin
        fail($sformatf("schedule: range frame %0d starts more than a chirp apart", f));
      end
    end
  endfunction

  function automatic longint schedule_end();
    longint last;
    last = range_end[played_frames - 1];
    if (complete_doppler > 0 && doppler_out_last[complete_doppler - 1] > last) begin
      last = doppler_out_last[complete_doppler - 1];
    end
    return last;
  endfunction

  // Expected check faults, from the case files and the beats actually played.
  // A fault bit must rise within the verdict margin after the last beat of a
  // failing chirp or group, and must not rise elsewhere. The bench clears each
  // bit it sees, so one fault cannot hide the next.
  longint      fault_events [32][$];
  int          fault_seen [32];
  logic [31:0] expected_status;
  logic [31:0] observed_status;

  function automatic void watch_reset();
    for (int b = 0; b < 32; b++) begin
      fault_events[b].delete();
      fault_seen[b] = 0;
    end
    expected_status = '0;
    observed_status = '0;
    engines_forget();
  endfunction

  function automatic void add_event(int bit_index, longint at);
    fault_events[bit_index].push_back(at);
    expected_status[bit_index] = 1'b1;
  endfunction

  function automatic int doppler_frame_of(int index);
    for (int d = 0; d < played_doppler; d++) begin
      if (index >= doppler_base[d] && index < doppler_base[d] + COLUMNS * column_beats(d)) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic void collect_events();
    longint at;
    int index;
    for (int k = 0; k < 4; k++) begin
      while (engine_next_done(k, at, index)) begin
        logic [7:0] flags;
        if (index >= BENCH_BASE) begin
          flags = bench_expect[(index - BENCH_BASE) / CHIRP_BEATS];
        end else begin
          flags = exp_parseval[k * total_chirps + index / CHIRP_BEATS];
        end
        if (flags[0]) begin
          add_event(BIT_PARSEVAL_A + k, at);
        end
        if (flags[1]) begin
          add_event(BIT_PARSEVAL_B + k, at);
        end
      end
    end
    while (engine_next_done(4, at, index)) begin
      int d;
      int column;
      d = doppler_frame_of(index);
      if (d >= 0 && doppler_checked[d]) begin
        column = (index - doppler_base[d]) / column_beats(d);
        if (column % 4 == 3) begin
          logic [7:0] flags;
          flags = exp_energy[d * 1024 + column / 4];
          if (flags[0]) begin
            add_event(BIT_ENERGY_A, at);
          end
          if (flags[1]) begin
            add_event(BIT_ENERGY_B, at);
          end
        end
      end
    end
  endfunction

  function automatic bit event_near(int bit_index, longint at);
    for (int i = fault_events[bit_index].size() - 1; i >= 0; i--) begin
      longint event_at;
      event_at = fault_events[bit_index][i];
      if (event_at <= at) begin
        return at - event_at <= VERDICT_MARGIN + READ_SLACK;
      end
    end
    return 1'b0;
  endfunction

  function automatic void mark_seen(int bit_index, longint upto);
    while (fault_seen[bit_index] < fault_events[bit_index].size()
           && fault_events[bit_index][fault_seen[bit_index]] <= upto) begin
      fault_seen[bit_index]++;
    end
  endfunction

  task automatic poll_faults();
    logic [31:0] value;
    logic [31:0] clear;
    longint at;
    longint cleared_at;
    collect_events();
    read_stamped(REG_FAULT_STATUS, value, at);
    observed_status |= value & FAULT_BITS;
    clear = '0;
    for (int b = 0; b < 32; b++) begin
      if (FAULT_BITS[b]) begin
        if (value[b]) begin
          if (!event_near(b, at)) begin
            fail($sformatf("FAULT_STATUS bit %0d set at edge %0d with no failing verdict before it", b, at));
          end
          mark_seen(b, at);
          clear[b] = 1'b1;
        end else if (fault_seen[b] < fault_events[b].size()
                     && fault_events[b][fault_seen[b]] + VERDICT_MARGIN + READ_SLACK < at) begin
          fail($sformatf("FAULT_STATUS bit %0d still clear at edge %0d, verdict due after edge %0d", b, at,
                         fault_events[b][fault_seen[b]]));
          mark_seen(b, at);
        end
      end
    end
    if (clear != 0) begin
      write_stamped(REG_FAULT_STATUS, clear, cleared_at);
      for (int b = 0; b < 32; b++) begin
        if (clear[b]) begin
          mark_seen(b, cleared_at);
        end
      end
    end
  endtask

  task automatic watch_faults(longint finish_at);
    while (core_cycle < finish_at) begin
      if (!bus_reserved) begin
        poll_faults();
      end
      wait_core(12);
    end
    poll_faults();
    for (int b = 0; b < 32; b++) begin
      if (fault_seen[b] < fault_events[b].size()) begin
        fail($sformatf("FAULT_STATUS bit %0d never rose for the verdict after edge %0d", b,
                       fault_events[b][fault_seen[b]]));
      end
    end
  endtask

  // Frame results
  task automatic check_range_frames();
    int total;
    logic [31:0] status;
    total = 0;
    for (int f = 0; f < played_frames; f++) begin
      total += chirps[f];
      wait_until(range_end[f] + SWAP_SETTLE);
      for (int k = 0; k < 4; k++) begin
        expect_reg(reg_checked(k), COUNT_MASK, 32'(total), $sformatf("slice %0d checked chirps after frame %0d", k, f));
      end
      read_reg(REG_STATUS, status);
      if (!status[f % 2]) begin
        fail($sformatf("STATUS 0x%02h: set %0d not ready after range frame %0d", status, f % 2, f));
      end
      for (int k = 0; k < 4; k++) begin
        expect_reg(reg_crc_a(k), 32'hFFFF_FFFF, exp_crc[4 * f + k], $sformatf("slice %0d copy A CRC of frame %0d", k, f));
        expect_reg(reg_crc_b(k), 32'hFFFF_FFFF, exp_crc[4 * f + k], $sformatf("slice %0d copy B CRC of frame %0d", k, f));
        expect_reg(reg_frame_chirps(k), CHIRPS_MASK, 32'(chirps[f]), $sformatf("slice %0d chirps of frame %0d", k, f));
      end
    end
  endtask

  task automatic check_log(int doppler);
    int words;
    logic [31:0] low;
    logic [31:0] high;
    words = chirps[doppler_source[doppler]] / 4;
    for (int w = 0; w < 64; w++) begin
      read_reg(reg_log_lo(w), low);
      read_reg(reg_log_hi(w), high);
      if (w < words && {high, low} !== exp_log[64 * doppler + w]) begin
        fail($sformatf("Doppler frame %0d log word %0d: read 0x%016h, expected 0x%016h", doppler, w, {high, low},
                       exp_log[64 * doppler + w]));
      end
    end
  endtask

  task automatic check_doppler_frames();
    int checked;
    logic [31:0] status;
    checked = 0;
    for (int d = 0; d < complete_doppler; d++) begin
      if (doppler_checked[d]) begin
        checked++;
      end
      wait_until(doppler_out_last[d] + SWAP_SETTLE);
      expect_reg(REG_D_CRC_A, 32'hFFFF_FFFF, exp_crc[4 * frames + d], $sformatf("Doppler frame %0d copy A CRC", d));
      expect_reg(REG_D_CRC_B, 32'hFFFF_FFFF, exp_crc[4 * frames + d], $sformatf("Doppler frame %0d copy B CRC", d));
      expect_reg(REG_D_CHECKED, COUNT_MASK, 32'(checked), $sformatf("checked frames after Doppler frame %0d", d));
      if (doppler_checked[d]) begin
        read_reg(REG_STATUS, status);
        if (status[doppler_source[d] % 2]) begin
          fail($sformatf("STATUS 0x%02h: set %0d still ready after its Doppler check", status,
                         doppler_source[d] % 2));
        end
      end
      check_log(d);
    end
  endtask

  // L is known once the second column of a frame has begun
  task automatic check_column_length();
    for (int d = 0; d < complete_doppler; d++) begin
      wait_until(doppler_in_start[d] + 4 * column_beats(d) + 20);
      expect_reg(REG_D_COLUMN, COLUMN_MASK, 32'(column_beats(d)), $sformatf("column length of Doppler frame %0d", d));
    end
  endtask

  task automatic check_chirp_index();
    for (int f = 0; f < played_frames; f++) begin
      for (int c = 0; c < chirps[f]; c++) begin
        wait_until(chirp_in_start[f][c][0] + CHIRP_BEATS / 2);
        if (!bus_reserved) begin
          expect_reg(REG_CHIRP_INDEX, INDEX_MASK, 32'(c), $sformatf("CHIRP_INDEX in chirp %0d of frame %0d", c, f));
        end
      end
    end
  endtask

  task automatic program_chirps();
    for (int f = 1; f < played_frames; f++) begin
      wait_until(range_out_first[f - 1][3] + (range_out_last[f - 1][0] - range_out_first[f - 1][0]) / 2);
      write_reg(REG_CHIRPS, 32'(chirps[f]));
    end
  endtask

  // Throughput: slice 0's checked count over AXI, timed at each read's address handshake
  task automatic measure_chirp_cycles(int frame);
    longint first;
    longint at;
    int target;
    logic [31:0] value;
    target = 0;
    for (int f = 0; f <= frame; f++) begin
      target += chirps[f];
    end
    first = range_out_first[frame][0];
    wait_until(first);
    forever begin
      if (core_cycle > first + longint'(chirps[frame]) * CHIRP_BEATS - 256) begin
        bus_reserved = 1'b1;
      end
      read_stamped(reg_checked(0), value, at);
      if (value[15:0] >= target) begin
        break;
      end
      wait_cfg(1);
    end
    bus_reserved = 1'b0;
    $display("slice 0 reached %0d checked chirps at edge %0d, frame %0d output began at edge %0d", target, at,
             frame, first);
    $display("FIGURE chirp_cycles %0d", (at - first) / chirps[frame]);
  endtask

  // A CRC read around the swap returns the old or the new frame's CRC
  task automatic check_crc_race();
    for (int f = 0; f < played_frames; f++) begin
      logic [31:0] old_crc;
      logic [31:0] new_crc;
      logic [31:0] value;
      bit seen_new;
      old_crc = f == 0 ? CRC_RESET : exp_crc[4 * (f - 1)];
      new_crc = exp_crc[4 * f];
      seen_new = 1'b0;
      wait_until(range_out_last[f][0] - 40);
      while (core_cycle < range_out_last[f][0] + 80) begin
        read_reg(reg_crc_a(0), value);
        if (value === new_crc) begin
          seen_new = 1'b1;
        end else if (value !== old_crc || seen_new) begin
          fail($sformatf("R0_CRC_A read 0x%08h at the end of frame %0d, expected 0x%08h or 0x%08h", value, f,
                         old_crc, new_crc));
        end
      end
      if (!seen_new) begin
        fail($sformatf("R0_CRC_A did not take frame %0d's CRC within 80 cycles of its last beat", f));
      end
    end
  endtask

  // Timers of both sets run together while set 1 waits for its check
  longint deadline_expiry;

  task automatic check_deadline_status();
    int rises;
    add_event(BIT_DEADLINE, deadline_expiry);
    wait_until(range_end[1] + 300);
    expect_reg(REG_STATUS, 32'h0F, 32'h0F, "both sets ready and both timers running");
    wait_until(doppler_out_last[0] + 300);
    expect_reg(REG_STATUS, 32'h0F, 32'h0A, "set 0 checked, set 1 ready with its timer running");
    wait_until(deadline_expiry - 1);
    check_allowed = 1'b1;
    rises = check_rises;
    wait_until(deadline_expiry + 200);
    expect_reg(REG_STATUS, 32'h0F, 32'h02, "set 1 still ready, its timer stopped by the deadline");
    if (check_rises == rises) begin
      fail("flt_check did not rise for the deadline fault");
    end
  endtask

  task automatic check_chirps_writes();
    logic [31:0] value;

    // Between frames: the last accepted value is what the next frame latches
    wait_until(range_end[0] + 100);
    if (range_out_first[1][0] < core_cycle + 200) begin
      fail("no gap between frames 0 and 1 for the CHIRPS writes");
    end
    write_reg(REG_CHIRPS, 32'd20);
    write_expect(REG_CHIRPS, 32'd33, 4'hF, RESP_SLVERR, "CHIRPS of 33 between frames");
    write_reg(REG_CHIRPS, 32'(chirps[1]));
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'(chirps[1]), "CHIRPS between frames");

    // In mid-frame: the running frame keeps its latched count
    wait_until(range_out_first[1][0] + (range_out_last[1][0] - range_out_first[1][0]) / 2);
    write_reg(REG_CHIRPS, 32'(chirps[0]));
    write_expect(REG_CHIRPS, 32'd258, 4'hF, RESP_SLVERR, "CHIRPS of 258 in mid-frame");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'(chirps[0]), "CHIRPS written in mid-frame");
  endtask

  task automatic run_case(plan_t plan, int options);
    longint finish;
    write_reg(REG_CHIRPS, 32'(chirps[0]));
    build_schedule(plan);
    watch_reset();
    queue_traffic();
    finish = plan.finish > 0 ? plan.finish : schedule_end() + SWAP_SETTLE + 200;
    watchdog_limit = finish + 20000;
    fork
      program_chirps();
      check_range_frames();
      check_doppler_frames();
      check_chirp_index();
      check_column_length();
      watch_faults(finish);
      begin
        if (options & WITH_FIGURE) begin
          measure_chirp_cycles(1);
        end
      end
      begin
        if (options & WITH_CRC_RACE) begin
          check_crc_race();
        end
      end
      begin
        if (options & WITH_DEADLINE) begin
          check_deadline_status();
        end
      end
      begin
        if (options & WITH_CHIRPS) begin
          check_chirps_writes();
        end
      end
      begin
        if (options & WITH_TIMERS_OFF) begin
          wait_until(range_end[0] + SWAP_SETTLE + 200);
          expect_reg(REG_STATUS, 32'h0F, 32'h01, "set 0 ready with DEADLINE off and no timer running");
        end
      end
      begin
        if (options & WITH_WINDOW) begin
          doppler_window_writes();
        end
      end
      begin
        if (plan.doppler_cut > 0) begin
          wait_until(doppler_in_start[played_doppler - 1] + plan.doppler_cut);
          u_doppler.stop();
        end
      end
    join

    if (observed_status !== expected_status) begin
      fail($sformatf("FAULT_STATUS bits seen 0x%08h, expected 0x%08h", observed_status, expected_status));
    end
    if (played_frames == frames && complete_doppler == doppler_frames && expected_status !== (exp_status[0] & FAULT_BITS)) begin
      fail($sformatf("case %s: faults 0x%08h from the verdict files, 0x%08h in exp_status.hex", case_name,
                     expected_status, exp_status[0]));
    end
    $display("case %s: %0d range frames, %0d Doppler frames checked, faults 0x%08h", case_name, played_frames,
             complete_doppler, observed_status);
  endtask

  // Resets
  task automatic power_on(int core_cycles, int cfg_cycles);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_cycles) @(posedge cfg_clk);
        #0.1;
        cfg_rst_n = 1'b1;
      end
    join
    wait_core(16);
    judge_pins = 1'b1;
  endtask

  task automatic restart_design();
    wait_core(20);
    judge_pins = 1'b0;
    lockstep_allowed = 1'b0;
    check_allowed = 1'b0;
    check_rises = 0;
    #0.1;
    power_on(80, 40);
  endtask

  // Asserted just after an edge and held across exactly `cycles` edges of its clock
  task automatic pulse_core_reset(int cycles);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic expect_reset_values(string what);
    logic [31:0] window;
    window = 32'((sq_width - 10) * 257);
    expect_reg(REG_ID, 32'hFFFF_FFFF, id_expected, {what, ": ID"});
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd256, {what, ": CHIRPS"});
    expect_reg(REG_WINDOW, WINDOW_MASK, window, {what, ": WINDOW"});
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h00FF_FFFF, {what, ": DEADLINE"});
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h0, {what, ": FAULT_MASK"});
    expect_reg(REG_FAULT_INJECT, FAULT_BITS, 32'h0, {what, ": FAULT_INJECT"});
    expect_core_reset_values(what);
  endtask

  task automatic expect_core_reset_values(string what);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, {what, ": FAULT_STATUS"});
    expect_reg(REG_CHIRP_INDEX, INDEX_MASK, 32'h0, {what, ": CHIRP_INDEX"});
    expect_reg(REG_STATUS, STATUS_MASK, 32'h0, {what, ": STATUS"});
    for (int k = 0; k < 4; k++) begin
      expect_reg(reg_crc_a(k), 32'hFFFF_FFFF, CRC_RESET, $sformatf("%s: R%0d_CRC_A", what, k));
      expect_reg(reg_crc_b(k), 32'hFFFF_FFFF, CRC_RESET, $sformatf("%s: R%0d_CRC_B", what, k));
      expect_reg(reg_checked(k), COUNT_MASK, 32'h0, $sformatf("%s: R%0d_CHECKED", what, k));
      expect_reg(reg_frame_chirps(k), CHIRPS_MASK, 32'h0, $sformatf("%s: R%0d_FRAME_CHIRPS", what, k));
    end
    expect_reg(REG_D_CRC_A, 32'hFFFF_FFFF, CRC_RESET, {what, ": D_CRC_A"});
    expect_reg(REG_D_CRC_B, 32'hFFFF_FFFF, CRC_RESET, {what, ": D_CRC_B"});
    expect_reg(REG_D_CHECKED, COUNT_MASK, 32'h0, {what, ": D_CHECKED"});
    expect_reg(REG_D_COLUMN, COLUMN_MASK, 32'h0, {what, ": D_COLUMN"});
    expect_first_fail(32'h0, {what, ": FIRST_FAIL"});
  endtask

  // A copy B valid of one cycle on an idle engine sets that engine's FAULT_STATUS bit
  task automatic single_mismatch(int engine, bit timed);
    longint launched;
    lockstep_allowed = 1'b1;
    make_mismatch(engine, SIDE_IN, FLIP_VALID, 0, core_cycle + 1, timed, launched);
    wait_core(10);
  endtask

  task automatic settle_lockstep(string what);
    wait_core(6);
    if (flt_lockstep !== 1'b0) begin
      fail($sformatf("%s: flt_lockstep still high after the status was cleared", what));
    end
    lockstep_allowed = 1'b0;
  endtask

  // Runs
  task automatic test_workload();
    load_case("workload");
    run_case(default_plan(), WITH_FIGURE);
  endtask

  // Gaps between frames and chirps, and Doppler frame 0 abandoned by a new
  // sof after 700 columns, which must then still be checked
  task automatic test_frames();
    plan_t plan;
    load_case("workload");
    plan = default_plan();
    plan.frame_gap = 1500;
    plan.chirp_gap = 20;
    plan.doppler_delay = 300;
    plan.doppler_gap = 500;
    plan.doppler_abandon = 700;
    run_case(plan, WITH_CRC_RACE);
  endtask

  // All four slices take CHIRPS as it stood at slice 0's input-side sof.
  // Frame 0 is played once more with the engines 100 cycles apart, and
  // CHIRPS is written after slice 0's start and before the others'.
  task automatic test_chirps();
    plan_t plan;
    longint start;
    longint last;
    load_case("chirps");
    plan = default_plan();
    plan.frame_gap = 800;
    run_case(plan, WITH_CHIRPS);

    write_reg(REG_CHIRPS, 32'(chirps[0]));
    start = core_cycle + 100;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < chirps[0]; c++) begin
        engine_play(k, start + 100 * k + c * CHIRP_BEATS, range_base[0] + c * CHIRP_BEATS, 1, CHIRP_BEATS,
                    c == 0);
      end
    end
    last = start + 300 + chirps[0] * CHIRP_BEATS - 1 + RANGE_LATENCY;
    watchdog_limit = last + 5000;
    wait_until(start + 20);
    write_reg(REG_CHIRPS, 32'd20);
    if (core_cycle >= start + 100) begin
      fail("CHIRPS write did not land between the engines' starts");
    end
    wait_until(last + SWAP_SETTLE);
    for (int k = 0; k < 4; k++) begin
      expect_reg(reg_frame_chirps(k), CHIRPS_MASK, 32'(chirps[0]),
                 $sformatf("slice %0d chirps of a frame with CHIRPS written after slice 0's start", k));
      expect_reg(reg_crc_a(k), 32'hFFFF_FFFF, exp_crc[k], $sformatf("slice %0d copy A CRC of the replayed frame", k));
    end
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, "faults after the replayed frame");
  endtask

  // DEADLINE is off, so no timer runs, and one that took 0 as its limit
  // would show up as a false fault
  task automatic test_corruption(string name);
    load_case(name);
    write_reg(REG_DEADLINE, 32'h0);
    check_allowed = 1'b1;
    run_case(default_plan(), WITH_TIMERS_OFF);
    if (check_rises == 0) begin
      fail($sformatf("case %s: flt_check never rose", name));
    end
  endtask

  // Chirps made by the testbench, in slots above the case data. A plain chirp
  // holds a constant input of amplitude 16 (c + 4) on every channel, whose
  // only output bin is bin 0 at eight times that, so 4 E_out equals E_in
  // exactly and each chirp's energy is at least 10% above the one before.
  localparam int PLAIN_SLOT    = 0;
  localparam int BOUNDARY_SLOT = 16;
  localparam int OVERFLOW_SLOT = 32;
  localparam int FAILING_SLOT  = 33;
  localparam int QUEUE_GAP     = 300;
  localparam int QUEUE_FRAMES  = 12;
  localparam int CUT_BEATS     = 300;
  localparam int FIRST_LATENCY = 700;

  function automatic int bench_word(int slot, int beat);
    return BENCH_BASE + slot * CHIRP_BEATS + beat;
  endfunction

  task automatic make_plain_chirp(int slot, int c, logic [7:0] flags, int c_out = -1);
    logic [15:0] amplitude;
    logic [15:0] amplitude_out;
    amplitude = 16'(16 * (c + 4));
    amplitude_out = c_out < 0 ? amplitude : 16'(16 * (c_out + 4));
    for (int j = 0; j < CHIRP_BEATS; j++) begin
      range_put(bench_word(slot, j), {16'h0, amplitude, 16'h0, amplitude},
                j % 128 == 0 ? {48'h0, 16'(8 * amplitude_out)} : 64'h0);
    end
    bench_expect[slot] = flags;
  endtask

  // The overflow slot repeats chirp 0 for a verdict that must fail on its
  // pairing alone. The failing slot has chirp 0's input and chirp 4's output,
  // so 4 E_out is four times E_in.
  task automatic make_plain_chirps();
    for (int c = 0; c < 16; c++) begin
      make_plain_chirp(PLAIN_SLOT + c, c, 8'h0);
    end
    make_plain_chirp(OVERFLOW_SLOT, 0, 8'h3);
    make_plain_chirp(FAILING_SLOT, 0, 8'h3, 4);
  endtask

  // Squarer inputs whose squares add up to the energy, largest first, one
  // 16-bit lane each and aligned to the squarer's upper bits
  task automatic spread_energy(longint energy, output logic [63:0] words [CHIRP_BEATS]);
    longint largest;
    int lane;
    largest = (longint'(1) << (sq_width - 1)) - 1;
    for (int j = 0; j < CHIRP_BEATS; j++) begin
      words[j] = '0;
    end
    lane = 0;
    while (energy > 0) begin
      longint root;
      root = longint'($sqrt(real'(energy)));
      while (root * root > energy) begin
        root--;
      end
      while ((root + 1) * (root + 1) <= energy) begin
        root++;
      end
      if (root > largest) begin
        root = largest;
      end
      words[lane / 4][16 * (lane % 4) +: 16] = 16'(root << (16 - sq_width));
      energy -= root * root;
      lane++;
    end
  endtask

  // Chirps on the edges of the Parseval window. 4 E_out - E_in is set to the
  // tolerance E_in >> window, with either sign, or one or eight beyond it.
  // The eight-beyond cases differ from a pass only in bit 3 of the difference.
  // At a window of 13 the chirps beyond the tolerance stay below the floor of
  // revision 1, so they fail in revision 0 and pass in revision 1.
  task automatic make_boundary_chirps(int first, int window);
    longint base [8];
    int     sign [8];
    int     beyond [8];
    base = '{64'd1 << 20, 64'd1 << 20, 64'd1 << 20, 64'd1 << 20, 64'd1 << 20, 64'd1 << 20, 64'd1 << 24,
             64'd1 << 24};
    sign = '{-1, -1, 1, 1, 0, -1, -1, 1};
    beyond = '{0, 1, 0, 1, 0, 8, 0, 8};
    for (int i = 0; i < 8; i++) begin
      longint difference;
      longint energy_in;
      longint energy_out;
      logic [63:0] in_words [CHIRP_BEATS];
      logic [63:0] out_words [CHIRP_BEATS];
      bit fails;
      difference = sign[i] * ((base[i] >> window) + beyond[i]);
      energy_in = base[i] + (4 - (base[i] + difference) % 4) % 4;
      energy_out = (energy_in + difference) / 4;
      fails = parseval_fails(energy_in, energy_out, window);
      spread_energy(energy_in, in_words);
      spread_energy(energy_out, out_words);
      for (int j = 0; j < CHIRP_BEATS; j++) begin
        range_put(bench_word(first + i, j), in_words[j], out_words[j]);
      end
      bench_expect[first + i] = fails ? 8'h3 : 8'h0;
    end
  endtask

  task automatic play_bench_frame(longint start, int slot, int count, int with_output);
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < count; c++) begin
        engine_play(k, start + SLICE_SKEW * k + c * CHIRP_BEATS, bench_word(slot + c, 0), 1, CHIRP_BEATS, c == 0,
                    c >= with_output);
      end
    end
  endtask

  function automatic longint bench_frame_end(longint start, int chirps_out, int latency);
    return start + 3 * SLICE_SKEW + longint'(chirps_out) * CHIRP_BEATS - 1 + latency;
  endfunction

  // Parseval queue frames
  //   0  core reset between the input sof and the output sof, after input
  //      chirp 0 has ended, so no verdicts
  //   1  plain frame
  //   2  output side stops after 2 of 4 input chirps, leaving two stale entries
  //   3  next frame right behind, which must drop them
  //   4  latency 513, each take meeting the next chirp's push
  //   5  latency 1, each take meeting its own chirp's push
  //   6  boundary chirps, WINDOW changed after chirp 7
  //   7  12 equal chirps, 2 to 6 input-only, so the fifth queued entry
  //      overflows and only output chirp 7 fails
  //   8  4 input-only chirps behind frame 7's three stale entries, so the
  //      last overflow leaves the flagged chirp 0 at the head
  //   9  aligns to frame 8's entries, so chirps 0 to 2 fail and the rest,
  //      paired with their own inputs from chirp 3 on, pass
  //  10  one chirp, then a second cut short after 300 beats
  //  11  starts right behind the cut chirp, chirp 0 fails on its own energy
  task automatic test_queue();
    longint start [QUEUE_FRAMES];
    longint last [QUEUE_FRAMES];
    int     latency [QUEUE_FRAMES];
    int     checked [QUEUE_FRAMES];
    longint finish;
    int     window;

    if (total_chirps * CHIRP_BEATS > BENCH_BASE) begin
      fail($sformatf("case %s reaches into the testbench's own chirps", case_name));
    end
    window = 13;
    make_plain_chirps();
    make_boundary_chirps(BOUNDARY_SLOT, sq_width - 10);
    make_boundary_chirps(BOUNDARY_SLOT + 8, window);
    latency = '{FIRST_LATENCY, RANGE_LATENCY, RANGE_LATENCY, RANGE_LATENCY, CHIRP_BEATS + 1, 1, RANGE_LATENCY,
                RANGE_LATENCY, RANGE_LATENCY, RANGE_LATENCY, RANGE_LATENCY, RANGE_LATENCY};
    checked = '{0, 16, 18, 34, 50, 66, 82, 89, 89, 105, 106, 122};

    // Schedule
    start[0] = core_cycle + 100;
    for (int f = 0; f < QUEUE_FRAMES; f++) begin
      if (f == 3) begin
        start[f] = start[f - 1] + 4 * CHIRP_BEATS;
      end else if (f == 11) begin
        start[f] = start[f - 1] + CHIRP_BEATS + CUT_BEATS;
      end else if (f > 0) begin
        start[f] = last[f - 1] + QUEUE_GAP;
      end
      if (f == 8) begin
        last[f] = start[f] + 3 * SLICE_SKEW + 4 * CHIRP_BEATS - 1;
      end else if (f == 10) begin
        last[f] = bench_frame_end(start[f], 1, latency[f]) + CUT_BEATS;
      end else begin
        last[f] = bench_frame_end(start[f], f == 2 ? 2 : f == 7 ? 12 : 16, latency[f]);
      end
    end
    finish = last[QUEUE_FRAMES - 1] + SWAP_SETTLE + 200;
    watchdog_limit = finish + 20000;
    $display("queue frames start at edges %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", start[0], start[1],
             start[2], start[3], start[4], start[5], start[6], start[7], start[8], start[9], start[10], start[11]);

    wait_core(20);
    watch_reset();
    check_allowed = 1'b0;
    fork
      watch_faults(finish);
      for (int f = 0; f < QUEUE_FRAMES; f++) begin
        wait_until(start[f] - 20);
        if (f == 0 || latency[f] != latency[f - 1]) begin
          range_latency(latency[f]);
        end
        if (f == 6) begin
          check_allowed = 1'b1;
          play_bench_frame(start[f], BOUNDARY_SLOT, 16, 16);
        end else if (f == 7) begin
          for (int k = 0; k < 4; k++) begin
            for (int c = 0; c < 12; c++) begin
              engine_play(k, start[f] + SLICE_SKEW * k + c * CHIRP_BEATS,
                          bench_word(c == 7 ? OVERFLOW_SLOT : PLAIN_SLOT, 0), 1, CHIRP_BEATS, c == 0, c >= 2 && c <= 6);
            end
          end
        end else if (f == 8) begin
          play_bench_frame(start[f], PLAIN_SLOT + 8, 4, 0);
        end else if (f == 9) begin
          for (int k = 0; k < 4; k++) begin
            for (int c = 0; c < 16; c++) begin
              engine_play(k, start[f] + SLICE_SKEW * k + c * CHIRP_BEATS,
                          bench_word(c < 3 ? OVERFLOW_SLOT : PLAIN_SLOT, 0), 1, CHIRP_BEATS, c == 0);
            end
          end
        end else if (f == 10) begin
          // Frame 11 is queued here too, because it starts before frame 10's counts are read
          for (int k = 0; k < 4; k++) begin
            engine_play(k, start[f] + SLICE_SKEW * k, bench_word(PLAIN_SLOT, 0), 1, CHIRP_BEATS, 1'b1);
            engine_play(k, start[f] + SLICE_SKEW * k + CHIRP_BEATS, bench_word(PLAIN_SLOT + 1, 0), 1, CUT_BEATS,
                        1'b0);
            engine_play(k, start[f + 1] + SLICE_SKEW * k, bench_word(FAILING_SLOT, 0), 1, CHIRP_BEATS, 1'b1);
            for (int c = 1; c < 16; c++) begin
              engine_play(k, start[f + 1] + SLICE_SKEW * k + c * CHIRP_BEATS, bench_word(PLAIN_SLOT + c, 0), 1,
                          CHIRP_BEATS, 1'b0);
            end
          end
        end else if (f != 11) begin
          play_bench_frame(start[f], PLAIN_SLOT, f == 2 ? 4 : 16, f == 2 ? 2 : 16);
        end

        // The reset comes after every slice has queued input chirp 0, so
        // that the input sums keep that chirp's index and energy through it
        if (f == 0) begin
          wait_until(start[f] + 3 * SLICE_SKEW + CHIRP_BEATS + 20);
          pulse_core_reset(32);
        end
        if (f == 6) begin
          wait_until(bench_frame_end(start[f], 8, latency[f]) + 40);
          write_reg(REG_WINDOW, 32'(window + 256 * (sq_width - 10)));
        end
        wait_until(last[f] + 60);
        for (int k = 0; k < 4; k++) begin
          expect_reg(reg_checked(k), COUNT_MASK, 32'(checked[f]),
                     $sformatf("slice %0d checked chirps after queue frame %0d", k, f));
        end
        if (f == 6) begin
          write_reg(REG_WINDOW, 32'((sq_width - 10) * 257));
        end
      end
    join

    if (observed_status !== expected_status) begin
      fail($sformatf("queue frames: FAULT_STATUS bits seen 0x%08h, expected 0x%08h", observed_status,
                     expected_status));
    end
    $display("queue frames: %0d verdicts per slice, faults 0x%08h", checked[QUEUE_FRAMES - 1], observed_status);
  endtask

  // Range frames at the shortest period of 2048 N cycles, the Doppler
  // engine stopping in the second frame
  task automatic test_deadline();
    plan_t plan;
    int deadline;
    load_case("workload");
    plan = default_plan();
    plan.range_period = 2048 * chirps[0];
    plan.doppler_delay = 4000;
    plan.range_frames = 2;
    plan.doppler_frames = 2;
    plan.doppler_cut = 3000;
    build_schedule(plan);
    deadline = int'(doppler_out_last[0] - range_end[0]) + 300;
    deadline_expiry = range_end[1] + deadline;
    plan.finish = deadline_expiry + 400;
    write_reg(REG_DEADLINE, 32'(deadline));
    $display("DEADLINE %0d cycles, frame 1 expires at edge %0d", deadline, deadline_expiry);
    run_case(plan, WITH_DEADLINE);
  endtask

  // Copy mismatches
  task automatic one_mismatch(int engine, int side, int kind, int bit_index);
    longint launched;
    string what;
    what = $sformatf("engine %0d %s %s", engine, side == SIDE_IN ? "in" : "out", flip_name(kind));
    lockstep_allowed = 1'b1;
    make_mismatch(engine, side, kind, bit_index, core_cycle + 1, 1'b1, launched);
    wait_until(launched + 8);
    $display("%s: copy B launched at edge %0d, flt_lockstep at edge %0d", what, launched, lockstep_rise);
    expect_reg(REG_FAULT_STATUS, LOCKSTEP_BITS, 32'(1) << engine, what);
    clear_faults();
    settle_lockstep(what);
    expect_reg(REG_FAULT_STATUS, LOCKSTEP_BITS, 32'h0, {what, ", after the clear"});
  endtask

  // Markers and data differ while both copies are idle, which is no fault
  task automatic idle_difference(int engine, int side);
    longint launched;
    string what;
    what = $sformatf("engine %0d %s data and soc while both copies idle", engine, side == SIDE_IN ? "in" : "out");
    lockstep_allowed = 1'b0;
    make_mismatch(engine, side, IDLE_DATA, 0, core_cycle + 1, 1'b0, launched);
    make_mismatch(engine, side, IDLE_SOC, 0, core_cycle + 1, 1'b0, launched);
    wait_until(launched + 12);
    expect_reg(REG_FAULT_STATUS, LOCKSTEP_BITS, 32'h0, what);
  endtask

  task automatic mismatch_round(int engine);
    one_mismatch(engine, SIDE_IN, FLIP_DATA, (engine * 13 + 5) % 64);
    one_mismatch(engine, SIDE_OUT, FLIP_DATA, (engine * 17 + 40) % 64);
    one_mismatch(engine, SIDE_IN, FLIP_VALID, 0);
    one_mismatch(engine, SIDE_OUT, FLIP_VALID, 0);
    one_mismatch(engine, SIDE_IN, FLIP_SOC, 0);
    one_mismatch(engine, SIDE_OUT, FLIP_SOF, 0);
  endtask

  task automatic test_mismatch();
    plan_t plan;
    load_case("workload");
    write_reg(REG_CHIRPS, 32'(chirps[0]));
    plan = default_plan();
    plan.range_frames = 1;
    plan.doppler_frames = 1;
    plan.chirp_gap = 24;
    plan.doppler_cut = 1500;
    build_schedule(plan);
    queue_traffic();
    watchdog_limit = doppler_in_start[0] + 6000;
    check_allowed = 1'b1;

    wait_until(chirp_in_start[0][1][3]);
    for (int k = 0; k < 4; k++) begin
      idle_difference(k, SIDE_IN);
      idle_difference(k, SIDE_OUT);
      mismatch_round(k);
    end
    idle_difference(4, SIDE_IN);
    idle_difference(4, SIDE_OUT);

    wait_until(doppler_in_start[0] + DOPPLER_LATENCY + 20);
    mismatch_round(4);
    wait_until(doppler_in_start[0] + plan.doppler_cut);
    u_doppler.stop();
    wait_core(DOPPLER_LATENCY + 10);
    idle_difference(4, SIDE_IN);
    idle_difference(4, SIDE_OUT);
    if (mismatch_checks != 30) begin
      fail($sformatf("%0d mismatches timed, expected 30", mismatch_checks));
    end
  endtask

  // Latent-fault test through FAULT_INJECT
  task automatic forced_mismatch(int bit_index);
    logic [31:0] bit_mask;
    longint accepted;
    string what;
    bit_mask = 32'(1) << bit_index;
    what = $sformatf("forced mismatch %0d", bit_index);
    lockstep_allowed = 1'b1;
    write_stamped(REG_FAULT_INJECT, bit_mask, accepted);
    wait_until(accepted + 16);
    if (flt_lockstep !== 1'b1 || lockstep_rise < accepted) begin
      fail($sformatf("%s: flt_lockstep not raised within 16 cycles of the write", what));
    end
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, bit_mask, what);
    expect_reg(REG_FAULT_INJECT, FAULT_BITS, bit_mask, {what, ", FAULT_INJECT"});

    // A clear cannot hold while the mismatch is forced
    clear_faults();
    wait_core(8);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, bit_mask, {what, ", after a clear"});

    // Masked, the bit stays held and the pin drops
    write_reg(REG_FAULT_MASK, bit_mask);
    wait_core(6);
    lockstep_allowed = 1'b0;
    wait_core(24);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, bit_mask, {what, ", masked"});
    lockstep_allowed = 1'b1;
    write_reg(REG_FAULT_MASK, 32'h0);
    wait_core(8);
    if (flt_lockstep !== 1'b1) begin
      fail($sformatf("%s: flt_lockstep low after the mask was removed", what));
    end

    write_reg(REG_FAULT_INJECT, 32'h0);
    wait_core(8);
    clear_faults();
    settle_lockstep(what);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, {what, ", after the injection ended"});
  endtask

  function automatic longint chirp_out_end(int frame, int chirp);
    longint last;
    last = 0;
    for (int k = 0; k < 4; k++) begin
      if (chirp_in_start[frame][chirp][k] + CHIRP_BEATS - 1 + RANGE_LATENCY > last) begin
        last = chirp_in_start[frame][chirp][k] + CHIRP_BEATS - 1 + RANGE_LATENCY;
      end
    end
    return last;
  endfunction

  // Bit 8+i fails the verdicts of chirp 2i, and chirp 2i+1 must pass again
  task automatic injected_parseval(int index);
    logic [31:0] bit_mask;
    string what;
    bit_mask = 32'(1) << (BIT_PARSEVAL_A + index);
    what = $sformatf("Parseval injection %0d", BIT_PARSEVAL_A + index);
    wait_until(chirp_out_end(0, 2 * index) - 300);
    if (index == 0) begin
      write_reg(REG_FAULT_MASK, bit_mask);
    end else begin
      check_allowed = 1'b1;
    end
    write_reg(REG_FAULT_INJECT, bit_mask);
    wait_until(chirp_out_end(0, 2 * index) + 100);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, bit_mask, what);
    if (index == 0) begin
      check_allowed = 1'b1;
      write_reg(REG_FAULT_MASK, 32'h0);
      wait_core(8);
    end
    if (flt_check !== 1'b1) begin
      fail($sformatf("%s: flt_check low", what));
    end
    write_reg(REG_FAULT_INJECT, 32'h0);
    clear_faults();
    wait_core(8);
    check_allowed = 1'b0;
    wait_until(chirp_out_end(0, 2 * index + 1) + 100);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, {what, ", next chirp"});
  endtask

  task automatic injected_energy(int bit_index);
    logic [31:0] bit_mask;
    string what;
    bit_mask = 32'(1) << bit_index;
    what = $sformatf("energy injection %0d", bit_index);
    check_allowed = 1'b1;
    write_reg(REG_FAULT_INJECT, bit_mask);
    wait_core(200);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, bit_mask, what);
    if (flt_check !== 1'b1) begin
      fail($sformatf("%s: flt_check low", what));
    end
    write_reg(REG_FAULT_INJECT, 32'h0);
    clear_faults();
    wait_core(8);
    check_allowed = 1'b0;
    wait_core(300);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, {what, ", later groups"});
  endtask

  task automatic test_inject();
    plan_t plan;
    load_case("workload");
    write_reg(REG_CHIRPS, 32'(chirps[0]));
    for (int b = 0; b <= BIT_DOPPLER; b++) begin
      forced_mismatch(b);
    end

    // Bit 20 has no injection behind it
    write_reg(REG_FAULT_INJECT, 32'(1) << BIT_DEADLINE);
    wait_core(100);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, "injection bit 20");
    write_reg(REG_FAULT_INJECT, 32'h0);

    plan = default_plan();
    plan.range_frames = 1;
    plan.doppler_frames = 1;
    plan.doppler_cut = 2500;
    build_schedule(plan);
    queue_traffic();
    watchdog_limit = doppler_in_start[0] + 5000;
    for (int i = 0; i < 8; i++) begin
      injected_parseval(i);
    end
    wait_until(doppler_in_start[0] + DOPPLER_LATENCY + 100);
    injected_energy(BIT_ENERGY_A);
    injected_energy(BIT_ENERGY_B);
    wait_until(doppler_in_start[0] + plan.doppler_cut);
    u_doppler.stop();
  endtask

  // AXI4-Lite requests that meet
  task automatic register_access();
    logic [31:0] bad_chirps [7];
    write_reg(REG_CHIRPS, 32'd16);
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd16, "CHIRPS of 16");
    write_reg(REG_CHIRPS, 32'd256);
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd256, "CHIRPS of 256");
    write_reg(REG_CHIRPS, 32'd20);
    bad_chirps = '{32'd0, 32'd12, 32'd17, 32'd258, 32'd260, 32'd512, 32'h1FF};
    foreach (bad_chirps[i]) begin
      write_expect(REG_CHIRPS, bad_chirps[i], 4'hF, RESP_SLVERR, $sformatf("CHIRPS of %0d", bad_chirps[i]));
    end
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd20, "CHIRPS after refused writes");

    write_reg(REG_WINDOW, 32'h0000_0A05);
    expect_reg(REG_WINDOW, WINDOW_MASK, 32'h0000_0A05, "WINDOW");
    write_reg(REG_WINDOW, 32'hFFFF_FFFF);
    expect_reg(REG_WINDOW, WINDOW_MASK, WINDOW_MASK, "WINDOW all ones");

    write_reg(REG_DEADLINE, 32'h0012_3456);
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h0012_3456, "DEADLINE");
    write_expect(REG_DEADLINE, 32'hAABB_CCDD, 4'b0100, RESP_OKAY, "DEADLINE byte 2");
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h00BB_3456, "DEADLINE after a byte 2 write");
    write_expect(REG_DEADLINE, 32'h0000_0099, 4'b0001, RESP_OKAY, "DEADLINE byte 0");
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h00BB_3499, "DEADLINE after a byte 0 write");

    write_reg(REG_FAULT_MASK, FAULT_BITS);
    expect_reg(REG_FAULT_MASK, FAULT_BITS, FAULT_BITS, "FAULT_MASK");
    write_reg(REG_FAULT_MASK, 32'h0);

    // CHIRPS is judged after its byte lanes are merged
    write_expect(REG_CHIRPS, 32'h0000_0120, 4'b0001, RESP_OKAY, "CHIRPS byte 0 of 0x20");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd32, "CHIRPS after a byte 0 write");
    write_expect(REG_CHIRPS, 32'h0000_0100, 4'b0010, RESP_SLVERR, "CHIRPS byte 1 making 288");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd32, "CHIRPS after a refused byte 1 write");
    write_expect(REG_CHIRPS, 32'd64, 4'b0000, RESP_OKAY, "CHIRPS with no byte lane");
    write_expect(REG_DEADLINE, 32'h0000_0001, 4'b0000, RESP_OKAY, "DEADLINE with no byte lane");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd32, "CHIRPS after a write with no byte lane");
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h00BB_3499, "DEADLINE after a write with no byte lane");

    // Address bits 1:0 are ignored
    expect_reg(12'h003, 32'hFFFF_FFFF, id_expected, "ID at 0x003");
    write_reg(REG_CHIRPS + 12'h2, 32'd24);
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd24, "CHIRPS written at 0x006");
  endtask

  task automatic error_responses();
    logic [11:0] read_only [13];
    logic [11:0] unmapped [9];
    read_only = '{REG_ID, REG_CHIRP_INDEX, REG_STATUS, reg_crc_a(0), reg_crc_b(1), reg_checked(2),
                  reg_frame_chirps(3), REG_D_CRC_A, REG_D_CRC_B, REG_D_CHECKED, REG_D_COLUMN, reg_log_lo(0),
                  reg_log_hi(63)};
    unmapped = '{12'h024, 12'h028, 12'h0FC, 12'h150, 12'h154, 12'h200, 12'h7FC, 12'hA00, 12'hFFC};
    foreach (read_only[i]) begin
      write_expect(read_only[i], 32'h1234_5678, 4'hF, RESP_SLVERR, "write to a read-only register");
    end
    foreach (unmapped[i]) begin
      if (unmapped[i] == REG_FIRST_FAIL && revision > 0) begin
        expect_first_fail(32'h0, "FIRST_FAIL before any failure");
        write_first_fail(32'h1234_5678, 4'hF, "FIRST_FAIL written without bit 16");
        expect_first_fail(32'h0, "FIRST_FAIL after a write without bit 16");
      end else begin
        read_expect_error(unmapped[i], "unmapped read");
        write_expect(unmapped[i], 32'h1234_5678, 4'hF, RESP_SLVERR, "unmapped write");
      end
    end
    expect_reg(REG_ID, 32'hFFFF_FFFF, id_expected, "ID after refused writes");
    expect_core_reset_values("after refused writes");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd24, "CHIRPS after refused writes");
  endtask

  // Responses wait for rready and bready held low for a few cycles
  task automatic held_responses();
    logic [31:0] value;
    logic [1:0] response;
    longint accepted;
    bit dropped;
    u_axi.write_at(REG_DEADLINE, 32'h0000_0ABC, 4'hF, response, accepted, dropped, 1'b0, 3);
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("write with bready held low answered %b", response));
    end
    u_axi.read_at(REG_DEADLINE, value, response, accepted, dropped, 1'b0, 4);
    if (dropped || response !== RESP_OKAY || (value & DEADLINE_MASK) !== 32'h0000_0ABC) begin
      fail($sformatf("read with rready held low answered %b with 0x%08h", response, value));
    end
    u_axi.read_at(12'h0FC, value, response, accepted, dropped, 1'b0, 2);
    if (dropped || response !== RESP_SLVERR || value !== 32'h0) begin
      fail($sformatf("unmapped read with rready held low answered %b with 0x%08h", response, value));
    end
    u_axi.write_at(REG_ID, 32'h0, 4'hF, response, accepted, dropped, 1'b0, 2);
    if (dropped || response !== RESP_SLVERR) begin
      fail($sformatf("read-only write with bready held low answered %b", response));
    end
  endtask

  // The write may be accepted later than a read presented with it, so the
  // read is started up to three cycles after the write until both meet on
  // one edge. Each try first writes the old value, or sets the bit, again.
  task automatic same_cycle(logic [11:0] address, logic [31:0] written, logic [31:0] previous, logic [31:0] mask,
                            bit status_bit, string what);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint read_accepted;
    longint write_accepted;
    bit read_dropped;
    bit write_dropped;
    bit met;
    met = 1'b0;
    for (int delay = 0; delay < 4 && !met; delay++) begin
      if (status_bit) begin
        single_mismatch(1, 1'b1);
      end else begin
        write_reg(address, previous);
      end
      @(posedge cfg_clk);
      fork
        begin
          repeat (delay) @(posedge cfg_clk);
          u_axi.read_at(address, data, read_response, read_accepted, read_dropped, 1'b1);
        end
        u_axi.write_at(address, written, 4'hF, write_response, write_accepted, write_dropped, 1'b1);
      join
      met = read_accepted == write_accepted;
    end
    if (!met) begin
      fail($sformatf("%s: a read and a write were never accepted on one edge", what));
    end else if (read_response !== RESP_OKAY || write_response !== RESP_OKAY
                 || (data & mask) !== (previous & mask)) begin
      fail($sformatf("%s: read 0x%08h (%b) on the edge of the write, expected 0x%08h", what, data,
                     read_response, previous));
    end
  endtask

  // A W1C meeting a new fault of the same bit. The edge at which a clear
  // acts is found first from the fall of flt_lockstep, then a new mismatch
  // is timed to set the bit one edge before it, on it and two edges after.
  task automatic clear_against_fault();
    longint start;
    longint accepted;
    longint clear_offset;
    longint write_offset;
    int set_delay;
    logic [1:0] response;
    bit dropped;

    single_mismatch(1, 1'b1);
    set_delay = int'(lockstep_rise - last_launched) - 2;
    @(posedge cfg_clk);
    start = core_cycle;
    u_axi.write_at(REG_FAULT_STATUS, 32'h2, 4'hF, response, accepted, dropped, 1'b1);
    wait_core(12);
    if (lockstep_fall <= start) begin
      fail("W1C of FAULT_STATUS bit 1 did not drop flt_lockstep");
    end
    clear_offset = lockstep_fall - 2 - start;
    write_offset = accepted - start;
    settle_lockstep("W1C calibration");

    for (int offset = -1; offset <= 2; offset++) begin
      longint target;
      string what;
      what = $sformatf("W1C with a new fault %0d edges from the clear", offset);
      single_mismatch(1, 1'b1);
      target = start + 2 * ((core_cycle + 20 - start) / 2);
      fork
        begin
          longint when = target + clear_offset - set_delay + offset;
          longint at;
          engine_corrupt_at(1, SIDE_IN, FLIP_VALID, 0, when, at);
        end
      join_none
      wait_until(target);
      u_axi.write_at(REG_FAULT_STATUS, 32'h2, 4'hF, response, accepted, dropped, 1'b1);
      wait_core(16);
      if (accepted - target != write_offset) begin
        fail($sformatf("%s: write accepted %0d edges after its start, %0d in calibration", what,
                       accepted - target, write_offset));
      end
      expect_reg(REG_FAULT_STATUS, 32'h2, offset >= 0 ? 32'h2 : 32'h0, what);
      clear_faults();
      settle_lockstep(what);
    end
    $display("W1C acts %0d edges after the write starts, a mismatch sets the status %0d edges after launch",
             clear_offset, set_delay);
  endtask

  task automatic log_during_traffic();
    logic [31:0] value;
    logic [1:0] response;
    u_doppler.play(core_cycle + 20, 0, 600, column_beats(0), 1'b1);
    wait_core(120);
    for (int i = 0; i < 32; i++) begin
      u_axi.read(i % 2 == 0 ? reg_log_lo(i) : reg_log_hi(i), value, response);
      if (response !== RESP_OKAY) begin
        fail($sformatf("log read %0d during Doppler traffic answered %b", i, response));
      end
    end

    // The write channel does not wait for a log read
    fork
      u_axi.read(reg_log_lo(5), value, response);
      begin
        wait_cfg(1);
        write_reg(REG_FAULT_MASK, 32'h1);
      end
    join
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h1, "FAULT_MASK written during a log read");
    write_reg(REG_FAULT_MASK, 32'h0);
    u_doppler.stop();
    $display("longest log read during Doppler traffic: %0d cfg cycles", u_axi.longest_log_read);
  endtask

  // A Doppler frame of 132 chirps from the testbench's own cube data, which
  // fills log words 32 and up. No range frame has completed since reset, so
  // the frame is only compared, CRC'd and logged. Columns are 0 to 3 idle
  // cycles apart: with no gap the last write of a column lands after the next
  // column has read its first words, which would hide an aliased log address.
  task automatic long_doppler_frame(int columns = COLUMNS);
    int          beats;
    logic [15:0] signature [LONG_CHIRPS];
    logic [31:0] crc;
    longint      start;
    longint      column_start;
    longint      last;
    logic [31:0] low;
    logic [31:0] high;

    beats = LONG_CHIRPS / 2;
    crc = 32'hFFFF_FFFF;
    for (int c = 0; c < LONG_CHIRPS; c++) begin
      signature[c] = '0;
    end
    for (int i = 0; i < columns * beats; i++) begin
      logic [63:0] word;
      int chirp;
      word = scramble(i);
      u_doppler.put(i, word, scramble(DOPPLER_DEPTH + i));
      crc = crc_beat(crc, word);
      chirp = 2 * (i % beats);
      signature[chirp] = {signature[chirp][14:0], signature[chirp][15]} ^ word[15:0] ^ word[31:16];
      signature[chirp + 1] = {signature[chirp + 1][14:0], signature[chirp + 1][15]} ^ word[47:32] ^ word[63:48];
    end

    start = core_cycle + 20;
    column_start = start;
    for (int c = 0; c < columns; c++) begin
      u_doppler.play(column_start, c * beats, 1, beats, c == 0);
      last = column_start + beats - 1 + DOPPLER_LATENCY;
      column_start += beats + (c + 1) % 4;
    end
    watchdog_limit = last + 5000;
    wait_until(start + 4 * beats + 20);
    expect_reg(REG_D_COLUMN, COLUMN_MASK, 32'(beats), "column length of the long Doppler frame");
    wait_until(last + SWAP_SETTLE);

    // A frame cut short is left open, for the next reset to clear
    if (columns < COLUMNS) begin
      return;
    end
    expect_reg(REG_D_CRC_A, 32'hFFFF_FFFF, ~crc, "copy A CRC of the long Doppler frame");
    expect_reg(REG_D_CRC_B, 32'hFFFF_FFFF, ~crc, "copy B CRC of the long Doppler frame");
    expect_reg(REG_D_CHECKED, COUNT_MASK, 32'h0, "checked frames after the long Doppler frame");
    for (int w = 0; w < LONG_CHIRPS / 4; w++) begin
      logic [63:0] expected;
      expected = {signature[4 * w + 3], signature[4 * w + 2], signature[4 * w + 1], signature[4 * w]};
      read_reg(reg_log_lo(w), low);
      read_reg(reg_log_hi(w), high);
      if ({high, low} !== expected) begin
        fail($sformatf("long Doppler frame log word %0d: read 0x%016h, expected 0x%016h", w, {high, low}, expected));
      end
    end
    $display("long Doppler frame: %0d chirps, %0d log words checked", LONG_CHIRPS, LONG_CHIRPS / 4);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] response;
    load_case("workload");
    expect_reset_values("after reset");
    u_axi.read(reg_log_lo(0), value, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("log read before any frame answered %b", response));
    end
    register_access();
    error_responses();
    held_responses();

    same_cycle(REG_CHIRPS, 32'd32, 32'd24, CHIRPS_MASK, 1'b0, "CHIRPS read and written together");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd32, "CHIRPS after the shared cycle");
    same_cycle(REG_FAULT_MASK, 32'h3, 32'h0, FAULT_BITS, 1'b0, "FAULT_MASK read and written together");
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h3, "FAULT_MASK after the shared cycle");
    write_reg(REG_FAULT_MASK, 32'h0);
    same_cycle(REG_FAULT_STATUS, 32'h2, 32'h2, LOCKSTEP_BITS, 1'b1, "FAULT_STATUS read and cleared together");
    settle_lockstep("FAULT_STATUS read and cleared together");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, "FAULT_STATUS after the shared cycle");

    // Reads behind a write
    measure_leads();
    read_behind_write(REG_DEADLINE, 32'h0000_0ABC, 32'h00C3_5A96, 4'hF, 32'h00C3_5A96, DEADLINE_MASK, "DEADLINE");
    read_behind_write(REG_DEADLINE, 32'h0000_0ABC, 32'hAA77_1100, 4'b0100, 32'h0077_0ABC, DEADLINE_MASK,
                      "DEADLINE byte 2");
    read_behind_write(REG_FAULT_MASK, 32'h0, FAULT_BITS, 4'hF, FAULT_BITS, FAULT_BITS, "FAULT_MASK");
    write_reg(REG_DEADLINE, 32'h0000_0ABC);
    write_reg(REG_FAULT_MASK, 32'h0);

    clear_against_fault();
    log_during_traffic();
    wait_core(100);
    long_doppler_frame();
    check_behind_reads();
  endtask

  // Pass-through around resets of its neighbours and of the other domains
  task automatic test_passthru();
    watchdog_limit = core_cycle + 20000;
    wait (u_pt.judging);
    u_pt.enable = 1'b1;
    repeat (400) @(posedge dsp_clk);
    u_pt.neighbour_reset(2);
    repeat (300) @(posedge dsp_clk);
    fork
      pulse_core_reset(40);
      pulse_cfg_reset(40);
    join
    repeat (300) @(posedge dsp_clk);
    u_pt.neighbour_reset(3);
    repeat (300) @(posedge dsp_clk);
    u_pt.enable = 1'b0;
    repeat (40) @(posedge dsp_clk);
    if (u_pt.credits != u_pt.CREDITS) begin
      fail($sformatf("cube memory holds %0d credits after the traffic, expected %0d", u_pt.credits, u_pt.CREDITS));
    end
    if (u_pt.words_received < 500 || u_pt.credits_received < 500) begin
      fail($sformatf("only %0d words and %0d credits crossed", u_pt.words_received, u_pt.credits_received));
    end
    $display("pass-through: %0d words sent, %0d received, %0d credits returned, %0d neighbour resets",
             u_pt.words_sent, u_pt.words_received, u_pt.credits_received, u_pt.neighbour_resets);
  endtask

  // Core reset in mid-chirp, then a register block reset in mid-frame
  task automatic test_resets();
    longint first;
    longint replay;
    longint replay_end;
    longint asserted;
    logic [31:0] value;
    logic [31:0] window;
    logic [1:0] response;
    logic [1:0] write_response;
    longint accepted;
    longint write_accepted;
    bit dropped;
    bit write_dropped;
    longint launched;

    load_case("workload");
    window = 32'((sq_width - 11) * 257);
    u_pt.enable = 1'b1;
    write_reg(REG_CHIRPS, 32'd16);
    write_reg(REG_WINDOW, window);
    write_reg(REG_DEADLINE, 32'h0012_3456);
    write_reg(REG_FAULT_MASK, 32'h8);

    // Eight chirps of frame 0, then frame 0 again from its sof
    first = core_cycle + 100;
    replay = first + 8 * CHIRP_BEATS;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 8; c++) begin
        engine_play(k, first + SLICE_SKEW * k + c * CHIRP_BEATS, c * CHIRP_BEATS, 1, CHIRP_BEATS, c == 0);
      end
      for (int c = 0; c < 16; c++) begin
        engine_play(k, replay + SLICE_SKEW * k + c * CHIRP_BEATS, c * CHIRP_BEATS, 1, CHIRP_BEATS, c == 0);
      end
    end
    replay_end = replay + 3 * SLICE_SKEW + 16 * CHIRP_BEATS - 1 + RANGE_LATENCY;
    watchdog_limit = replay_end + 5000;

    // Core reset alone, both sides of every slice inside chirp 5
    wait_until(first + 5 * CHIRP_BEATS + 300);
    asserted = core_cycle;
    #0.1;
    core_rst_n = 1'b0;
    wait_core(12);
    expect_reg(REG_STATUS, 32'h10, 32'h10, "STATUS[4] while the core is in reset");
    read_expect_error(reg_log_lo(3), "log read while the core is in reset");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, "FAULT_STATUS while the core is in reset");
    expect_reg(reg_checked(1), COUNT_MASK, 32'h0, "R1_CHECKED while the core is in reset");
    expect_reg(reg_crc_a(2), 32'hFFFF_FFFF, CRC_RESET, "R2_CRC_A while the core is in reset");
    expect_reg(REG_D_CHECKED, COUNT_MASK, 32'h0, "D_CHECKED while the core is in reset");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd16, "CHIRPS kept through a core reset");
    expect_reg(REG_WINDOW, WINDOW_MASK, window, "WINDOW kept through a core reset");
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h0012_3456, "DEADLINE kept through a core reset");
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h8, "FAULT_MASK kept through a core reset");
    wait_until(asserted + 80);
    @(posedge cfg_clk);
    #0.05;
    core_rst_n = 1'b1;
    fork
      u_axi.read_at(REG_FAULT_STATUS, value, response, accepted, dropped, 1'b1);
      u_axi.write_at(REG_WINDOW, window, 4'hF, write_response, write_accepted, write_dropped, 1'b1);
    join
    if (dropped || write_dropped || response !== RESP_OKAY || write_response !== RESP_OKAY
        || (value & FAULT_BITS) !== 32'h0) begin
      fail($sformatf("access in the first cycle after the core reset: read %b 0x%08h, write %b", response,
                     value, write_response));
    end
    wait_core(16);
    expect_reg(REG_STATUS, 32'h10, 32'h0, "STATUS[4] after the core reset");

    // Register block reset alone, with a read in flight and a masked fault held
    wait_until(replay + 4 * CHIRP_BEATS);
    lockstep_allowed = 1'b0;
    make_mismatch(3, SIDE_IN, FLIP_DATA, 0, core_cycle + 1, 1'b0, launched);
    wait_core(10);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h8, "masked mismatch of slice 3");
    fork
      u_axi.read_at(reg_checked(0), value, response, accepted, dropped, 1'b0);
      begin
        wait (u_axi.read_outstanding);
        #0.1;
        cfg_rst_n = 1'b0;
        lockstep_allowed = 1'b1;
      end
    join
    if (!dropped) begin
      fail("a read in flight was answered through the register block reset");
    end
    asserted = core_cycle;
    wait_core(16);
    if (flt_lockstep !== 1'b1) begin
      fail("flt_lockstep low with FAULT_MASK at its reset value");
    end
    wait_until(asserted + 80);
    @(posedge cfg_clk);
    #0.05;
    cfg_rst_n = 1'b1;
    asserted = core_cycle;
    fork
      u_axi.read_at(REG_CHIRPS, value, response, accepted, dropped, 1'b1);
      u_axi.write_at(REG_FAULT_MASK, 32'h8, 4'hF, write_response, write_accepted, write_dropped, 1'b1);
    join
    if (dropped || write_dropped || response !== RESP_OKAY || write_response !== RESP_OKAY
        || (value & CHIRPS_MASK) !== 32'd256) begin
      fail($sformatf("access in the first cycle after the register block reset: read %b 0x%08h, write %b",
                     response, value, write_response));
    end
    if (accepted - asserted > 16 || write_accepted - asserted > 16) begin
      fail($sformatf("first access after the register block reset accepted %0d edges late", accepted - asserted));
    end
    settle_lockstep("FAULT_MASK written again");
    expect_reg(REG_WINDOW, WINDOW_MASK, 32'((sq_width - 10) * 257), "WINDOW after the register block reset");
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h00FF_FFFF, "DEADLINE after the register block reset");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h8, "FAULT_STATUS kept through the register block reset");

    // The replayed frame ends with the count it latched
    wait_until(replay_end + SWAP_SETTLE);
    for (int k = 0; k < 4; k++) begin
      expect_reg(reg_checked(k), COUNT_MASK, 32'd16, $sformatf("slice %0d checked chirps after the resets", k));
      expect_reg(reg_crc_a(k), 32'hFFFF_FFFF, exp_crc[k], $sformatf("slice %0d copy A CRC after the resets", k));
      expect_reg(reg_crc_b(k), 32'hFFFF_FFFF, exp_crc[k], $sformatf("slice %0d copy B CRC after the resets", k));
      expect_reg(reg_frame_chirps(k), CHIRPS_MASK, 32'd16, $sformatf("slice %0d chirps after the resets", k));
    end
    expect_reg(REG_STATUS, 32'h3, 32'h1, "set 0 ready after the replayed frame");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h8, "faults after the resets");

    u_pt.enable = 1'b0;
    repeat (40) @(posedge dsp_clk);
    if (u_pt.credits != u_pt.CREDITS) begin
      fail($sformatf("cube memory holds %0d credits after the resets, expected %0d", u_pt.credits, u_pt.CREDITS));
    end

    test_mode_resets();
  endtask

  // Each reset pin alone under test_mode, as in capture. test_mode falls
  // only after both synchronizers hold ones again, so the switch makes no
  // edge on the internal resets.
  task automatic test_mode_resets();
    #0.1;
    test_mode = 1'b1;
    wait_core(8);

    // core_rst_n straight into the core logic
    #0.1;
    core_rst_n = 1'b0;
    wait_core(32);
    #0.1;
    core_rst_n = 1'b1;
    wait_core(16);
    for (int k = 0; k < 4; k++) begin
      expect_reg(reg_checked(k), COUNT_MASK, 32'h0, $sformatf("R%0d_CHECKED after a core reset in test mode", k));
    end
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, "FAULT_STATUS after a core reset in test mode");
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h8, "FAULT_MASK kept through a core reset in test mode");

    // cfg_rst_n straight into the register block
    pulse_cfg_reset(32);
    wait_cfg(4);
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h0, "FAULT_MASK after a register block reset in test mode");

    wait_core(16);
    #0.1;
    test_mode = 1'b0;
    wait_core(8);
    expect_reg(REG_STATUS, 32'h10, 32'h0, "STATUS[4] after test mode");
  endtask

  // Resets at their minimum length
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_BOTH = 2;

  task automatic pulse_resets(int kind);
    #0.1;
    if (kind != RESET_CFG) begin
      core_rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      cfg_rst_n = 1'b0;
    end
    fork
      begin
        if (kind != RESET_CFG) begin
          repeat (32) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b1;
        end
      end
      begin
        if (kind != RESET_CORE) begin
          repeat (32) @(posedge cfg_clk);
          #0.1;
          cfg_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic reset_during_read(int kind, int offset);
    logic [31:0] value;
    logic [1:0] response;
    longint accepted;
    longint start;
    bit dropped;
    bit value_ok;
    string what;
    what = $sformatf("%s reset %0d edges into a FAULT_STATUS read", kind == RESET_CORE ? "core" :
                     kind == RESET_CFG ? "register block" : "both", offset);
    single_mismatch(2, 1'b1);
    @(posedge cfg_clk);
    start = core_cycle;
    fork
      u_axi.read_at(REG_FAULT_STATUS, value, response, accepted, dropped, 1'b1);
      begin
        wait_until(start + offset);
        #0.1;
        pulse_resets(kind);
      end
    join
    value_ok = response === RESP_OKAY
               && ((value & FAULT_BITS) === 32'h4 || ((value & FAULT_BITS) === 32'h0 && kind != RESET_CFG));
    if (kind == RESET_CORE ? (dropped || !value_ok) : (!dropped && !value_ok)) begin
      fail($sformatf("%s: dropped %b, answered %b with 0x%08h", what, dropped, response, value));
    end
    wait_cfg(6);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, kind == RESET_CFG ? 32'h4 : 32'h0, {what, ", afterwards"});
    if (kind != RESET_CORE) begin
      expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd256, {what, ", CHIRPS afterwards"});
    end
    clear_faults();
    settle_lockstep(what);
  endtask

  // A core reset at minimum length asserted on each edge around the verdict of
  // a chirp that passes. Whatever the verdict reached before the reset, none
  // may come out after it.
  task automatic reset_at_verdict(int offset);
    longint start;
    longint out_last;
    string what;
    what = $sformatf("core reset %0d edges after a chirp's last output beat", offset);
    start = core_cycle + 20;
    for (int k = 0; k < 4; k++) begin
      engine_play(k, start + SLICE_SKEW * k, 0, 1, CHIRP_BEATS, 1'b1);
    end
    out_last = start + CHIRP_BEATS - 1 + RANGE_LATENCY;
    wait_until(out_last + offset);
    pulse_resets(RESET_CORE);
    wait_core(40);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, what);
    for (int k = 0; k < 4; k++) begin
      expect_reg(reg_checked(k), COUNT_MASK, 32'h0, $sformatf("%s, R%0d_CHECKED", what, k));
    end
  endtask

  // Core resets at minimum length around slice 0's input soc of chirp 1,
  // which carries no sof. The pin falls on each edge near the soc, so that
  // for one of them the soc is the slice's last sample before its reset, or
  // rises just before it, where the soc counts only from the third edge.
  localparam int CORE_RESET_CYCLES = 32;
  localparam int START_RESET_REACH = 8;
  localparam int FIRST_COUNTED_EDGE = 3;
  localparam int RELEASE_EDGES = 5;

  task automatic reset_at_chirp_start(int offset);
    longint start;
    longint soc_launch;
    int sampled_edge;
    logic [31:0] index;
    string what;
    what = $sformatf("core reset asserted %0d edges from slice 0's input soc of chirp 1", offset);
    sampled_edge = 1 - offset - CORE_RESET_CYCLES;
    index = sampled_edge >= FIRST_COUNTED_EDGE ? 32'd1 : 32'd0;
    start = core_cycle + 20;
    for (int k = 0; k < 4; k++) begin
      engine_play(k, start + SLICE_SKEW * k, 0, 2, CHIRP_BEATS, 1'b1, 1'b1);
    end
    soc_launch = start + CHIRP_BEATS;
    wait_until(soc_launch + offset);
    pulse_resets(RESET_CORE);
    wait_core(16);
    expect_reg(REG_CHIRP_INDEX, INDEX_MASK, index, {what, ", CHIRP_INDEX"});
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, {what, ", FAULT_STATUS"});
    wait_until(soc_launch + CHIRP_BEATS + SLICE_SKEW * 3 + 8);
  endtask

  task automatic test_minreset();
    logic [31:0] value;
    logic [1:0] response;
    longint accepted;
    bit dropped;
    int column;

    load_case("workload");
    watchdog_limit = 60000;
    expect_reset_values("both resets at minimum length from power-up");
    single_mismatch(0, 1'b1);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h1, "mismatch after power-up");
    clear_faults();
    settle_lockstep("mismatch after power-up");

    // Core reset alone, with configuration and a held fault
    write_reg(REG_CHIRPS, 32'd20);
    write_reg(REG_DEADLINE, 32'h100);
    write_reg(REG_FAULT_MASK, 32'h10);
    single_mismatch(1, 1'b1);
    @(posedge core_clk);
    pulse_resets(RESET_CORE);
    wait_core(16);
    settle_lockstep("core reset at minimum length");
    expect_core_reset_values("core reset at minimum length");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd20, "CHIRPS through a core reset");
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h100, "DEADLINE through a core reset");
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h10, "FAULT_MASK through a core reset");
    single_mismatch(2, 1'b1);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h4, "mismatch after a core reset");
    clear_faults();
    settle_lockstep("mismatch after a core reset");

    // Register block reset alone
    single_mismatch(3, 1'b1);
    @(posedge cfg_clk);
    pulse_resets(RESET_CFG);
    wait_cfg(6);
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd256, "CHIRPS after a register block reset");
    expect_reg(REG_DEADLINE, DEADLINE_MASK, 32'h00FF_FFFF, "DEADLINE after a register block reset");
    expect_reg(REG_FAULT_MASK, FAULT_BITS, 32'h0, "FAULT_MASK after a register block reset");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h8, "FAULT_STATUS through a register block reset");
    clear_faults();
    settle_lockstep("register block reset at minimum length");

    // Both together, with Doppler traffic and a log read in flight
    column = column_beats(0);
    u_doppler.play(core_cycle + 10, 0, 300, column, 1'b1);
    wait_core(100);
    lockstep_allowed = 1'b1;
    fork
      u_axi.read_at(reg_log_lo(2), value, response, accepted, dropped, 1'b0);
      begin
        wait (u_axi.read_outstanding);
        #0.1;
        pulse_resets(RESET_BOTH);
      end
    join
    if (!dropped) begin
      fail("log read in flight answered through both resets");
    end
    @(posedge cfg_clk);
    u_axi.read_at(REG_ID, value, response, accepted, dropped, 1'b1);
    if (dropped || response !== RESP_OKAY || value !== id_expected) begin
      fail($sformatf("ID read in the first cycle after both resets: %b 0x%08h", response, value));
    end
    wait_core(16);
    settle_lockstep("both resets at minimum length");
    u_doppler.stop();
    wait_core(60);
    expect_reset_values("both resets at minimum length in traffic");

    // Core reset alone under a log read in flight
    u_doppler.play(core_cycle + 10, 0, 300, column, 1'b1);
    wait_core(100);
    fork
      u_axi.read_at(reg_log_hi(1), value, response, accepted, dropped, 1'b0);
      begin
        wait (u_axi.read_outstanding);
        #0.1;
        pulse_resets(RESET_CORE);
      end
    join
    if (dropped || response !== RESP_SLVERR || value !== 32'h0) begin
      fail($sformatf("log read waiting at a core reset: dropped %b, answered %b with 0x%08h, expected SLVERR and 0",
                     dropped, response, value));
    end
    wait_core(16);
    u_axi.read(reg_log_hi(1), value, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("log read after a core reset answered %b", response));
    end
    expect_reg(REG_ID, 32'hFFFF_FFFF, id_expected, "ID after a core reset under a log read");
    u_doppler.stop();
    wait_core(60);
    settle_lockstep("core reset under a log read");

    id_after_resets();

    // Each reset in each cycle of a register read's transfer
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int offset = 0; offset <= 5; offset++) begin
        reset_during_read(kind, offset);
      end
    end

    watchdog_limit = core_cycle + 16 * 1000;
    for (int offset = 0; offset < 12; offset++) begin
      reset_at_verdict(offset);
    end

    // Chirp start before, during and after the reset
    watchdog_limit = core_cycle + (2 * START_RESET_REACH + 1 + RELEASE_EDGES) * 1200;
    for (int offset = -START_RESET_REACH; offset <= START_RESET_REACH; offset++) begin
      reset_at_chirp_start(offset);
    end
    for (int sampled_edge = 0; sampled_edge < RELEASE_EDGES; sampled_edge++) begin
      reset_at_chirp_start(1 - sampled_edge - CORE_RESET_CYCLES);
    end
  endtask

  // Register block reset in each cycle of a transfer
  localparam int CFG_RESET_CYCLES  = 32;
  localparam int READY_FALL_EDGES  = 3;
  localparam int CFG_RELEASE_EDGES = 4;
  localparam int RW_REGISTERS      = 5;
  localparam int RESPONSE_HOLD     = 2;

  string       rw_name [RW_REGISTERS];
  logic [11:0] rw_address [RW_REGISTERS];
  logic [31:0] rw_mask [RW_REGISTERS];
  logic [31:0] rw_reset [RW_REGISTERS];
  logic [31:0] rw_held [RW_REGISTERS];
  logic [31:0] rw_cut [RW_REGISTERS];
  logic [31:0] rw_first [RW_REGISTERS];

  // FAULT_INJECT only takes verdict bits, which an idle design never reaches
  function automatic void fill_rw_table();
    rw_name = '{"CHIRPS", "WINDOW", "DEADLINE", "FAULT_MASK", "FAULT_INJECT"};
    rw_address = '{REG_CHIRPS, REG_WINDOW, REG_DEADLINE, REG_FAULT_MASK, REG_FAULT_INJECT};
    rw_mask = '{CHIRPS_MASK, WINDOW_MASK, DEADLINE_MASK, FAULT_BITS, FAULT_BITS};
    rw_reset = '{32'd256, 32'((sq_width - 10) * 257), 32'h00FF_FFFF, 32'h0, 32'h0};
    rw_held = '{32'd16, 32'h0000_0D03, 32'h0012_3456, FAULT_BITS, 32'h0003_FF00};
    rw_cut = '{32'd200, 32'h0000_1F1F, 32'h00A5_5A5A, 32'h0010_0F01, 32'h0001_0500};
    rw_first = '{32'd64, 32'h0000_0B0C, 32'h0000_0100, 32'h0002_A00A, 32'h0002_0A00};
  endfunction

  task automatic check_handshakes_low(string what, int edges);
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
      fail($sformatf("%s: bvalid %b, rvalid %b at %0d edges into the reset", what, s_axil_bvalid, s_axil_rvalid,
                     edges));
    end
    if (edges >= READY_FALL_EDGES
        && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
      fail($sformatf("%s: awready %b, wready %b, arready %b at %0d edges into the reset", what, s_axil_awready,
                     s_axil_wready, s_axil_arready, edges));
    end
  endtask

  // Called 0.1 ns after an edge. The outputs are sampled 10 ps after the
  // pin and after each edge, so that a combinational path from the pin has
  // settled and no register has moved since the edge.
  task automatic hold_cfg_reset(string what, output longint last_edge);
    cfg_rst_n = 1'b0;
    #0.01;
    check_handshakes_low(what, 0);
    for (int edges = 1; edges <= CFG_RESET_CYCLES; edges++) begin
      @(posedge cfg_clk);
      last_edge = core_cycle;
      #0.01;
      check_handshakes_low(what, edges);
    end
    #0.09;
    cfg_rst_n = 1'b1;
  endtask

  // Edges from the one after which the request is driven to its handshake
  task automatic idle_accept_edges(bit is_read, output int edges);
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    longint accepted;
    bit dropped;
    @(posedge cfg_clk);
    start = core_cycle;
    if (is_read) begin
      u_axi.read_at(REG_DEADLINE, data, response, accepted, dropped, 1'b1);
    end else begin
      u_axi.write_at(REG_DEADLINE, 32'h0012_3456, 4'hF, response, accepted, dropped, 1'b1);
    end
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("idle transfer of DEADLINE (read %b) answered %b (dropped %b)", is_read, response, dropped));
    end
    edges = int'(accepted - start) / 2;
  endtask

  // Offset k asserts cfg_rst_n 0.1 ns after edge k, where the request is
  // driven after edge 0. The response comes one edge after the address
  // handshake. With a hold the master raises its ready only after the hold's
  // edges, so the response handshake comes hold + 1 edges later.
  task automatic cfg_reset_in_transfer(bit is_read, int hold, int offset, int slot, int accept_edges);
    string what;
    string kind;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint last_edge;
    bit dropped;
    int target;
    int first;
    int response_edge;

    kind = "write";
    if (is_read) begin
      kind = "read";
    end
    target = slot % RW_REGISTERS;
    first = (slot + 2) % RW_REGISTERS;
    response_edge = accept_edges + 1 + (hold > 0 ? hold + 1 : 0);
    what = $sformatf("cfg_rst_n %0d edges into a %s of %s with the response held %0d cycles", offset, kind,
                     rw_name[target], hold);

    // Every register away from its reset value
    for (int i = 0; i < RW_REGISTERS; i++) begin
      write_reg(rw_address[i], rw_held[i]);
    end
    for (int i = 0; i < RW_REGISTERS; i++) begin
      expect_reg(rw_address[i], rw_mask[i], rw_held[i], {what, ", before it: ", rw_name[i]});
    end

    @(posedge cfg_clk);
    fork
      begin
        if (offset < 0) begin
          @(posedge cfg_clk);
        end
        if (is_read) begin
          u_axi.read_at(rw_address[target], data, response, accepted, dropped, 1'b1, hold);
        end else begin
          u_axi.write_at(rw_address[target], rw_cut[target], 4'hF, response, accepted, dropped, 1'b1, hold);
        end
      end
      begin
        repeat (offset > 0 ? offset : 0) @(posedge cfg_clk);
        #0.1;
        hold_cfg_reset(what, last_edge);
      end
    join

    if (offset >= response_edge) begin
      if (dropped || response !== RESP_OKAY
          || (is_read && (data & rw_mask[target]) !== (rw_held[target] & rw_mask[target]))) begin
        fail($sformatf("%s: transfer before the reset answered %b with 0x%08h (dropped %b)", what, response, data,
                       dropped));
      end
    end else if (!dropped) begin
      fail($sformatf("%s: transfer in flight answered %b through the reset", what, response));
    end

    // Write in the cycle of the release. No response may appear while the
    // internal reset lasts, whatever was in flight at the assertion.
    fork
      u_axi.write_at(rw_address[first], rw_first[first], 4'hF, response, accepted, dropped, 1'b1);
      for (int edges = 1; edges <= CFG_RELEASE_EDGES; edges++) begin
        @(posedge cfg_clk);
        #0.01;
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
          fail($sformatf("%s: bvalid %b, rvalid %b at %0d edges after the release", what, s_axil_bvalid,
                         s_axil_rvalid, edges));
        end
      end
    join
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("%s: %s write in the first cycle after the release answered %b (dropped %b)", what,
                     rw_name[first], response, dropped));
    end else if ((accepted - last_edge) / 2 > CFG_RELEASE_EDGES + accept_edges) begin
      fail($sformatf("%s: write in the first cycle after the release accepted %0d edges later, expected %0d",
                     what, (accepted - last_edge) / 2, CFG_RELEASE_EDGES + accept_edges));
    end

    for (int i = 0; i < RW_REGISTERS; i++) begin
      expect_reg(rw_address[i], rw_mask[i], i == first ? rw_first[i] : rw_reset[i], {what, ", after it: ", rw_name[i]});
    end
    expect_reg(REG_ID, 32'hFFFF_FFFF, id_expected, {what, ", after it: ID"});
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, {what, ", after it: FAULT_STATUS"});
    expect_reg(REG_STATUS, STATUS_MASK, 32'h0, {what, ", after it: STATUS"});
  endtask

  task automatic test_cfgreset();
    int accept_edges [2];
    int slot;

    load_case("workload");
    fill_rw_table();
    watchdog_limit = core_cycle + 20000;
    expect_reset_values("after power-up");

    idle_accept_edges(1'b0, accept_edges[0]);
    idle_accept_edges(1'b1, accept_edges[1]);
    slot = 0;
    for (int is_read = 0; is_read < 2; is_read++) begin
      for (int offset = -1; offset <= accept_edges[is_read] + 1; offset++) begin
        cfg_reset_in_transfer(is_read[0], 0, offset, slot, accept_edges[is_read]);
        slot++;
      end
      for (int offset = accept_edges[is_read]; offset <= accept_edges[is_read] + RESPONSE_HOLD + 2; offset++) begin
        cfg_reset_in_transfer(is_read[0], RESPONSE_HOLD, offset, slot, accept_edges[is_read]);
        slot++;
      end
    end
    $display("cfgreset: %0d resets, write accepted %0d and read %0d edges after the request", slot, accept_edges[0],
             accept_edges[1]);
  endtask

  // ID read in the first cycle after each reset at its minimum length. The
  // pins rise 50 ps after a cfg_clk edge with the read presented in that
  // cycle, and the lead counts core edges from that cfg_clk edge to the
  // handshake. With both resets the core pin is held as long as the cfg pin,
  // so that both rise on one edge.
  task automatic id_after_release(int kind, longint idle_lead, output longint lead);
    string what;
    logic [31:0] value;
    logic [1:0] response;
    longint released;
    longint accepted;
    bit dropped;

    case (kind)
      RESET_CORE: what = "ID read in the first cycle after a core reset";
      RESET_CFG:  what = "ID read in the first cycle after a register block reset";
      default:    what = "ID read in the first cycle after both resets";
    endcase
    @(posedge cfg_clk);
    #0.1;
    if (kind != RESET_CFG) begin
      core_rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      cfg_rst_n = 1'b0;
    end
    if (kind == RESET_CORE) begin
      wait_core(32);
    end else begin
      wait_cfg(CFG_RESET_CYCLES);
    end
    released = core_cycle;
    #0.05;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    u_axi.read_at(REG_ID, value, response, accepted, dropped, 1'b1);
    lead = accepted - released;

    // A core reset leaves the register block running, so that read is taken
    // as on an idle slave. After the cfg pin it waits for the internal reset.
    if (dropped || response !== RESP_OKAY || value !== id_expected) begin
      fail($sformatf("%s: answered %b with 0x%08h, expected 0x%08h (dropped %b)", what, response, value,
                     id_expected, dropped));
    end else if (kind == RESET_CORE ? lead != idle_lead : lead > 2 * CFG_RELEASE_EDGES + idle_lead) begin
      fail($sformatf("%s: accepted %0d core edges after its cfg_clk edge, %0d on an idle slave", what, lead,
                     idle_lead));
    end
    wait_core(16);
  endtask

  task automatic id_after_resets();
    logic [31:0] value;
    logic [1:0] response;
    longint start;
    longint accepted;
    longint idle_lead;
    longint lead [3];
    bit dropped;

    @(posedge cfg_clk);
    start = core_cycle;
    #0.05;
    u_axi.read_at(REG_ID, value, response, accepted, dropped, 1'b1);
    idle_lead = accepted - start;
    if (dropped || response !== RESP_OKAY || value !== id_expected) begin
      fail($sformatf("ID read on an idle slave: answered %b with 0x%08h, expected 0x%08h (dropped %b)", response,
                     value, id_expected, dropped));
    end
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      id_after_release(kind, idle_lead, lead[kind]);
    end
    $display("ID 0x%08h accepted %0d core edges after its cfg_clk edge on an idle slave", id_expected, idle_lead);
    $display("ID accepted %0d, %0d and %0d core edges after a core, register block and both resets",
             lead[RESET_CORE], lead[RESET_CFG], lead[RESET_BOTH]);
  endtask

  // Parseval floor of revision 1
  localparam int FLOOR_SLOT   = 34;
  localparam int FLOOR_CHIRPS = 16;
  localparam int WIDE_SLOT    = FLOOR_SLOT + FLOOR_CHIRPS;
  localparam int WIDE_CHIRPS  = 8;
  localparam int WIDE_WINDOW  = 13;

  // A chirp whose 4 E_out - E_in is exactly `difference`, with E_in raised by
  // up to 3 so that E_out is whole. The verdict that the row gives for the
  // design's revision must agree with the rule, or the row misses its case.
  task automatic make_energy_chirp(int slot, longint energy_in, longint difference, int window, bit fails_base,
                                   bit fails_eco);
    longint energy_out;
    logic [63:0] in_words [CHIRP_BEATS];
    logic [63:0] out_words [CHIRP_BEATS];
    bit fails;
    energy_in += (4 - (energy_in + difference) % 4) % 4;
    energy_out = (energy_in + difference) / 4;
    fails = revision == 0 ? fails_base : fails_eco;
    if (parseval_fails(energy_in, energy_out, window) != fails) begin
      fail($sformatf("slot %0d: E_in %0d and E_out %0d at window %0d do not give the verdict of their row", slot,
                     energy_in, energy_out, window));
    end
    spread_energy(energy_in, in_words);
    spread_energy(energy_out, out_words);
    for (int j = 0; j < CHIRP_BEATS; j++) begin
      range_put(bench_word(slot, j), in_words[j], out_words[j]);
    end
    bench_expect[slot] = fails ? 8'h3 : 8'h0;
  endtask

  // Rows: E_in, 4 E_out - E_in, fails in revision 0, fails in revision 1.
  // At the reset window: the floor from both sides, chirps near silence
  // (one LSB, LSB noise, noise of sigma 4), the point 2^18 where window and
  // floor meet, a difference at the floor inside the window, a dead output,
  // a difference past 24 bits and a doubled output amplitude.
  task automatic make_floor_chirps(int window);
    longint energy [FLOOR_CHIRPS];
    longint difference [FLOOR_CHIRPS];
    bit     fails_base [FLOOR_CHIRPS];
    bit     fails_eco [FLOOR_CHIRPS];
    energy = '{0, 65536, 65536, 65536, 65536, 65536, 65536, 1, 1365, 32900, 64'd1 << 18, 64'd1 << 18, 64'd1 << 19,
               8192, 64'd1 << 26, 64'd1 << 22};
    difference = '{0, 4095, 4096, 4097, -4095, -4096, -4097, -1, 450, -1613, 4096, -4097, 4096, -8192, 64'd1 << 24,
                   64'd3 << 22};
    fails_base = '{0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 0, 1, 1, 1};
    fails_eco = '{0, 0, 1, 1, 0, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1, 1};
    for (int i = 0; i < FLOOR_CHIRPS; i++) begin
      make_energy_chirp(FLOOR_SLOT + i, energy[i], difference[i], window, fails_base[i], fails_eco[i]);
    end
  endtask

  // At a window of 13 the tolerance of 2^20 is 128 and of 2^24 is 2,048, so
  // the floor decides, and at 2^26 the window does again
  task automatic make_wide_chirps();
    longint energy [WIDE_CHIRPS];
    longint difference [WIDE_CHIRPS];
    bit     fails_base [WIDE_CHIRPS];
    bit     fails_eco [WIDE_CHIRPS];
    energy = '{64'd1 << 20, 64'd1 << 20, 64'd1 << 20, 64'd1 << 20, 64'd1 << 24, 64'd1 << 24, 64'd1 << 26,
               64'd1 << 26};
    difference = '{4095, 4096, -4095, 129, 2049, -4096, 4096, 8193};
    fails_base = '{1, 1, 1, 1, 1, 1, 0, 1};
    fails_eco = '{0, 1, 0, 0, 0, 1, 0, 1};
    for (int i = 0; i < WIDE_CHIRPS; i++) begin
      make_energy_chirp(WIDE_SLOT + i, energy[i], difference[i], WIDE_WINDOW, fails_base[i], fails_eco[i]);
    end
  endtask

  // Slice 0 starts first, so its first failing chirp is the first failure of the frame
  function automatic logic [31:0] first_failure_of(int slot, int count);
    for (int c = 0; c < count; c++) begin
      if (bench_expect[slot + c] != 8'h0) begin
        return first_fail_word(0, c);
      end
    end
    return 32'h0;
  endfunction

  task automatic test_ecofloor();
    longint start [2];
    longint last [2];
    longint finish;
    int     window;
    int     total;

    load_case("parseval");
    window = sq_width - 10;
    make_floor_chirps(window);
    make_wide_chirps();
    write_reg(REG_CHIRPS, 32'd16);

    start[0] = core_cycle + 100;
    last[0] = bench_frame_end(start[0], FLOOR_CHIRPS, RANGE_LATENCY);
    start[1] = last[0] + QUEUE_GAP;
    last[1] = bench_frame_end(start[1], WIDE_CHIRPS, RANGE_LATENCY);
    finish = last[1] + SWAP_SETTLE + 200;
    watchdog_limit = finish + 20000;
    play_bench_frame(start[0], FLOOR_SLOT, FLOOR_CHIRPS, FLOOR_CHIRPS);
    play_bench_frame(start[1], WIDE_SLOT, WIDE_CHIRPS, WIDE_CHIRPS);

    watch_reset();
    check_allowed = 1'b1;
    fork
      watch_faults(finish);
      begin
        wait_until(last[0] + 60);
        for (int k = 0; k < 4; k++) begin
          expect_reg(reg_checked(k), COUNT_MASK, 32'(FLOOR_CHIRPS),
                     $sformatf("slice %0d checked chirps after the floor frame", k));
        end
        expect_first_fail(first_failure_of(FLOOR_SLOT, FLOOR_CHIRPS), "first failing chirp of the floor frame");
        write_first_fail(FIRST_FAIL_HELD, 4'b0100, "W1C of FIRST_FAIL between the frames");
        write_reg(REG_WINDOW, 32'(WIDE_WINDOW + 256 * window));

        wait_until(last[1] + 60);
        total = FLOOR_CHIRPS + WIDE_CHIRPS;
        for (int k = 0; k < 4; k++) begin
          expect_reg(reg_checked(k), COUNT_MASK, 32'(total),
                     $sformatf("slice %0d checked chirps after the frame at window %0d", k, WIDE_WINDOW));
        end
        expect_first_fail(first_failure_of(WIDE_SLOT, WIDE_CHIRPS),
                          $sformatf("first failing chirp of the frame at window %0d", WIDE_WINDOW));
        write_reg(REG_WINDOW, 32'(window * 257));
      end
    join

    if (observed_status !== expected_status) begin
      fail($sformatf("floor frames: FAULT_STATUS bits seen 0x%08h, expected 0x%08h", observed_status,
                     expected_status));
    end
    $display("floor frames at revision %0d: %0d and %0d chirps, faults 0x%08h", revision, FLOOR_CHIRPS, WIDE_CHIRPS,
             observed_status);
  endtask

  // FIRST_FAIL timing, in core edges: a failure is taken 11 edges after the
  // edge that samples copy A's last output beat, and a clear acts 5 edges
  // after its write handshake
  localparam int FIRST_FAIL_TAKE = 11;
  localparam int CLEAR_ACTS      = 5;
  localparam int SKEWED_LATENCY  = RANGE_LATENCY + CHIRP_BEATS - 2 * SLICE_SKEW;

  int read_lead;
  int write_lead;
  int cfg_phase;

  // An engine drives a beat after the edge stamped with its cycle, and the design samples it one edge later
  function automatic longint take_edge(longint start, int chirp, int latency);
    return start + longint'(chirp + 1) * CHIRP_BEATS - 1 + latency + 1 + FIRST_FAIL_TAKE;
  endfunction

  // Delays a start by one edge where needed, so that `at` lands on the parity given
  function automatic longint align_start(longint start, longint at, int parity);
    return (at - parity) % 2 == 0 ? start : start + 1;
  endfunction

  // Chirps past 15 repeat the plain chirps, which pair correctly in any order
  task automatic play_marked(int engine, longint start, int count, logic [15:0] failing);
    for (int c = 0; c < count; c++) begin
      engine_play(engine, start + longint'(c) * CHIRP_BEATS,
                  bench_word(c < 16 && failing[c] ? FAILING_SLOT : PLAIN_SLOT + c % 16, 0), 1, CHIRP_BEATS, c == 0);
    end
  endtask

  task automatic play_frame_marked(longint start, int count, logic [15:0] failing [4]);
    for (int k = 0; k < 4; k++) begin
      play_marked(k, start + SLICE_SKEW * k, count, failing[k]);
    end
  endtask

  function automatic longint frame_end_of(longint start, int count, int latency);
    return start + 3 * SLICE_SKEW + longint'(count) * CHIRP_BEATS - 1 + latency;
  endfunction

  // Edges from the cfg_clk edge that starts a transfer on an idle slave to its handshake
  task automatic measure_leads();
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    longint accepted;
    bit dropped;
    @(posedge cfg_clk);
    start = core_cycle;
    u_axi.read_at(REG_ID, data, response, accepted, dropped, 1'b1);
    read_lead = int'(accepted - start);
    @(posedge cfg_clk);
    start = core_cycle;
    u_axi.write_at(REG_FAULT_STATUS, 32'h0, 4'hF, response, accepted, dropped, 1'b1);
    write_lead = int'(accepted - start);
    cfg_phase = int'(accepted % 2);
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("idle write of FAULT_STATUS answered %b (dropped %b)", response, dropped));
    end
  endtask

  task automatic wait_cfg_edge(longint target, string what);
    if (core_cycle >= target) begin
      fail($sformatf("%s: edge %0d has passed", what, target));
      return;
    end
    do begin
      @(posedge cfg_clk);
    end while (core_cycle < target);
    if (core_cycle != target) begin
      fail($sformatf("%s: no cfg_clk edge at edge %0d", what, target));
    end
  endtask

  task automatic read_first_fail_at(longint target, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    bit dropped;
    wait_cfg_edge(target - read_lead, what);
    u_axi.read_at(REG_FIRST_FAIL, data, response, accepted, dropped, 1'b1);
    if (dropped || accepted != target) begin
      fail($sformatf("%s: read handshake at edge %0d, planned for %0d (dropped %b)", what, accepted, target, dropped));
    end else begin
      check_first_fail(data, response, expected, $sformatf("%s, read at edge %0d", what, target));
    end
  endtask

  // A W1C with its handshake at `target` and a read `offset` edges after it
  task automatic clear_first_fail_at(longint target, int offset, logic [31:0] expected, string what);
    fork
      begin
        logic [1:0] response;
        longint accepted;
        bit dropped;
        wait_cfg_edge(target - write_lead, what);
        u_axi.write_at(REG_FIRST_FAIL, FIRST_FAIL_HELD, 4'b0100, response, accepted, dropped, 1'b1);
        if (dropped || accepted != target || response !== (revision == 0 ? RESP_SLVERR : RESP_OKAY)) begin
          fail($sformatf("%s: W1C answered %b with its handshake at edge %0d, planned for %0d", what, response,
                         accepted, target));
        end
      end
      read_first_fail_at(target + offset, expected, what);
    join
  endtask

  // The register block holds a write for two cfg_clk cycles before the
  // register takes it, and a read of the word handshaking one or two edges
  // after the write's handshake must already return the written value. Each
  // read is counted only where it hit its planned edge.
  int behind_reads [2];

  task automatic read_behind_write(logic [11:0] address, logic [31:0] previous, logic [31:0] written,
                                   logic [3:0] strobe, logic [31:0] expected, logic [31:0] mask, string what);
    if (((previous ^ expected) & mask) == 0) begin
      fail($sformatf("%s: the written value does not differ from the old one", what));
    end
    for (int offset = 1; offset <= 2; offset++) begin
      string       step;
      longint      target;
      logic [31:0] data;
      logic [1:0]  response;
      longint      accepted;
      bit          dropped;

      step = $sformatf("%s read %0d cfg_clk edges behind its write", what, offset);
      write_reg(address, previous);
      expect_reg(address, mask, previous, $sformatf("%s, before the write", step));

      @(posedge cfg_clk);
      target = core_cycle + write_lead;
      fork
        begin
          logic [1:0] write_response;
          longint     write_accepted;
          bit         write_dropped;
          u_axi.write_at(address, written, strobe, write_response, write_accepted, write_dropped, 1'b1);
          if (write_dropped || write_response !== RESP_OKAY || write_accepted != target) begin
            fail($sformatf("%s: write answered %b with its handshake at edge %0d, planned for %0d", step,
                           write_response, write_accepted, target));
          end
        end
        begin
          wait_cfg_edge(target + 2 * offset - read_lead, step);
          u_axi.read_at(address, data, response, accepted, dropped, 1'b1);
        end
      join

      if (dropped || accepted != target + 2 * offset) begin
        fail($sformatf("%s: read handshake at edge %0d, planned for %0d (dropped %b)", step, accepted,
                       target + 2 * offset, dropped));
      end else begin
        behind_reads[offset - 1]++;
        if (response !== RESP_OKAY || (data & mask) !== (expected & mask)) begin
          fail($sformatf("%s: read 0x%08h (%b) at edge %0d, expected 0x%08h under mask 0x%08h", step, data,
                         response, accepted, expected, mask));
        end
      end
      expect_reg(address, mask, expected, $sformatf("%s, once the write has landed", step));
    end
  endtask

  task automatic check_behind_reads();
    $display("reads behind a write: %0d one cfg_clk edge after its handshake, %0d two edges after",
             behind_reads[0], behind_reads[1]);
    if (behind_reads[0] == 0 || behind_reads[1] == 0) begin
      fail("no read was taken both one and two cfg_clk edges behind a write to its word");
    end
  endtask

  task automatic read_after_release(longint released, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    bit dropped;
    u_axi.read_at(REG_FIRST_FAIL, data, response, accepted, dropped, 1'b1);
    if (dropped || accepted - released > 16) begin
      fail($sformatf("%s: read accepted %0d edges after the release (dropped %b)", what, accepted - released,
                     dropped));
    end
    check_first_fail(data, response, expected, what);
  endtask

  // Each reset alone for 80 core cycles, released just after a cfg_clk edge
  // with a read presented in that cycle
  task automatic core_reset_in_traffic(string what);
    longint asserted;
    longint released;
    #0.1;
    core_rst_n = 1'b0;
    asserted = core_cycle;
    wait_core(12);
    expect_first_fail(32'h0, {what, ", in reset"});
    wait_until(asserted + 80);
    @(posedge cfg_clk);
    #0.05;
    core_rst_n = 1'b1;
    released = core_cycle;
    read_after_release(released, 32'h0, {what, ", first cycle after it"});
  endtask

  task automatic cfg_reset_in_traffic(logic [31:0] expected, string what);
    longint asserted;
    longint released;
    #0.1;
    cfg_rst_n = 1'b0;
    asserted = core_cycle;
    wait_until(asserted + 80);
    @(posedge cfg_clk);
    #0.05;
    cfg_rst_n = 1'b1;
    released = core_cycle;
    read_after_release(released, expected, {what, ", first cycle after it"});
  endtask

  task automatic inject_around(longint at, logic [31:0] bits);
    wait_until(at - 300);
    write_reg(REG_FAULT_INJECT, bits);
    wait_until(at + 40);
    write_reg(REG_FAULT_INJECT, 32'h0);
  endtask

  task automatic test_firstfail();
    logic [15:0] failing [4];
    longint      start;
    longint      at;

    load_case("parseval");
    make_plain_chirps();
    write_reg(REG_CHIRPS, 32'd16);
    measure_leads();
    watchdog_limit = core_cycle + 120000;
    $display("reads accepted %0d edges and writes %0d edges after their cfg_clk edge", read_lead, write_lead);

    // First failure, slice 2's chirp 5 under FAULT_MASK, held against later
    // failures of slices 0 and 3 and of slice 1's copy B alone
    write_reg(REG_FAULT_MASK, 32'h0000_FF00);
    start = core_cycle + 200;
    start = align_start(start, take_edge(start + 2 * SLICE_SKEW, 5, RANGE_LATENCY), cfg_phase);
    failing = '{16'h0200, 16'h0000, 16'h0020, 16'h0200};
    play_frame_marked(start, 16, failing);
    at = take_edge(start + 2 * SLICE_SKEW, 5, RANGE_LATENCY);
    read_first_fail_at(at, 32'h0, "slice 2's chirp 5 on the edge it is taken");
    wait_until(at + 20);
    expect_first_fail(first_fail_word(2, 5), "slice 2's chirp 5 under FAULT_MASK");
    inject_around(take_edge(start + SLICE_SKEW, 12, RANGE_LATENCY), 32'h0000_2000);
    wait_until(frame_end_of(start, 16, RANGE_LATENCY) + 40);
    expect_first_fail(first_fail_word(2, 5), "after later failures of slices 0, 1 and 3");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0000_FD00, "faults of the first frame");
    clear_faults();
    write_reg(REG_FAULT_MASK, 32'h0);
    check_allowed = 1'b1;

    // Writes that leave the register alone, then a W1C read on the edge before it acts
    write_first_fail(32'h0001_0000, 4'b1011, "FIRST_FAIL written with bit 16 outside its byte lane");
    write_first_fail(32'hFFFE_FFFF, 4'hF, "FIRST_FAIL written with every bit but 16");
    expect_first_fail(first_fail_word(2, 5), "after writes that do not clear");
    at = core_cycle + 20;
    at += (at - cfg_phase) % 2;
    clear_first_fail_at(at, CLEAR_ACTS - 1, first_fail_word(2, 5), "W1C read on the edge before it acts");
    expect_first_fail(32'h0, "after the W1C");

    // Slices 1 and 3 fail on one edge with chirps 7 and 6, slice 2 three edges later
    engine_latency(3, SKEWED_LATENCY);
    start = core_cycle + 100;
    start = align_start(start, take_edge(start + SLICE_SKEW, 7, RANGE_LATENCY), 1 - cfg_phase);
    failing = '{16'h0000, 16'h0080, 16'h0080, 16'h0040};
    play_frame_marked(start, 16, failing);
    at = take_edge(start + SLICE_SKEW, 7, RANGE_LATENCY);
    if (take_edge(start + 3 * SLICE_SKEW, 6, SKEWED_LATENCY) != at) begin
      fail("schedule: slices 1 and 3 do not fail on one edge");
    end
    read_first_fail_at(at + 1, first_fail_word(1, 7), "slices 1 and 3 failing on one edge, read on the next");
    wait_until(frame_end_of(start, 16, SKEWED_LATENCY) + 40);
    expect_first_fail(first_fail_word(1, 7), "after slices 1 and 3 failed on one edge");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0000_EE00, "faults of the frame with one shared edge");
    clear_faults();
    engine_latency(3, RANGE_LATENCY);

    // A clear acting on the edge of a new failure keeps the failure
    start = core_cycle + 100;
    start = align_start(start, take_edge(start, 2, RANGE_LATENCY), 1 - cfg_phase);
    play_marked(2, start, 3, 16'h0004);
    at = take_edge(start, 2, RANGE_LATENCY);
    clear_first_fail_at(at - CLEAR_ACTS, CLEAR_ACTS - 1, first_fail_word(1, 7), "W1C acting on the edge of a failure");
    wait_until(at + 20);
    expect_first_fail(first_fail_word(2, 2), "failure taken on the edge where a clear acts");

    // A clear one edge ahead of a failure of copy B alone
    start = core_cycle + 400;
    start = align_start(start, take_edge(start, 1, RANGE_LATENCY), cfg_phase);
    play_marked(3, start, 2, 16'h0000);
    at = take_edge(start, 1, RANGE_LATENCY);
    wait_until(at - 300);
    write_reg(REG_FAULT_INJECT, 32'h0000_8000);
    clear_first_fail_at(at - CLEAR_ACTS - 1, CLEAR_ACTS + 1, 32'h0, "W1C acting one edge before a failure");
    write_reg(REG_FAULT_INJECT, 32'h0);
    wait_until(at + 20);
    expect_first_fail(first_fail_word(3, 1), "failure taken one edge after a clear acts");

    // A failure one edge ahead of a clear is lost
    start = core_cycle + 100;
    start = align_start(start, take_edge(start, 3, RANGE_LATENCY), cfg_phase);
    play_marked(0, start, 4, 16'h0008);
    at = take_edge(start, 3, RANGE_LATENCY);
    clear_first_fail_at(at - CLEAR_ACTS + 1, CLEAR_ACTS - 1, first_fail_word(3, 1), "W1C acting one edge after a failure");
    wait_until(at + 20);
    expect_first_fail(32'h0, "failure taken one edge before a clear acts");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0000_D500, "faults of the clears meeting failures");
    clear_faults();

    // Core reset alone in mid-frame with slice 1's chirp 2 held. Slice 0's
    // failing chirp 7 ends after the reset and gets no verdict.
    start = core_cycle + 100;
    failing = '{16'h0080, 16'h0004, 16'h0000, 16'h0000};
    play_frame_marked(start, 8, failing);
    wait_until(take_edge(start + SLICE_SKEW, 2, RANGE_LATENCY) + 20);
    expect_first_fail(first_fail_word(1, 2), "before the core reset");
    wait_until(start + 5 * CHIRP_BEATS + 300);
    core_reset_in_traffic("core reset with a failure held");
    wait_until(frame_end_of(start, 8, RANGE_LATENCY) + 40);
    expect_first_fail(32'h0, "after the frame cut by the core reset");
    expect_reg(reg_checked(0), COUNT_MASK, 32'h0, "slice 0's verdicts after the core reset");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, "faults after the core reset");

    // Core reset alone from the edge before slice 3 launches the failing
    // verdict of its chirp 2, with the register empty
    start = core_cycle + 100;
    failing = '{16'h0000, 16'h0000, 16'h0000, 16'h0004};
    play_frame_marked(start, 4, failing);
    wait_until(take_edge(start + 3 * SLICE_SKEW, 2, RANGE_LATENCY) - 3);
    core_reset_in_traffic("core reset meeting a failing verdict");
    wait_until(frame_end_of(start, 4, RANGE_LATENCY) + 40);
    expect_first_fail(32'h0, "after the failing verdict met by the core reset");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0, "faults after the second core reset");

    // The next frame's first failure, slice 2's copy A alone at chirp 58,
    // which sets index bits 1, 3, 4 and 5
    write_reg(REG_CHIRPS, 32'd60);
    start = core_cycle + 400;
    failing = '{16'h0000, 16'h0000, 16'h0000, 16'h0000};
    play_frame_marked(start, 60, failing);
    inject_around(take_edge(start + 2 * SLICE_SKEW, 58, RANGE_LATENCY), 32'h0000_0400);
    expect_first_fail(first_fail_word(2, 58), "first failure after the core reset");
    wait_until(frame_end_of(start, 60, RANGE_LATENCY) + 40);
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0000_0400, "faults of the frame after the core reset");
    clear_faults();

    // Register block reset alone over slice 1's failing chirp 2, with the
    // register held, and again over slice 3's failing chirp 9 after a clear
    start = core_cycle + 100;
    failing = '{16'h2000, 16'h0004, 16'h0000, 16'h0200};
    play_frame_marked(start, 16, failing);
    wait_until(take_edge(start + SLICE_SKEW, 2, RANGE_LATENCY) - 30);
    cfg_reset_in_traffic(first_fail_word(2, 58), "register block reset with a failure held");
    expect_reg(REG_CHIRPS, CHIRPS_MASK, 32'd256, "CHIRPS after the register block reset");
    write_first_fail(FIRST_FAIL_HELD, 4'b0100, "W1C between the register block resets");
    expect_first_fail(32'h0, "after the W1C between the register block resets");
    wait_until(take_edge(start + 3 * SLICE_SKEW, 9, RANGE_LATENCY) - 30);
    cfg_reset_in_traffic(first_fail_word(3, 9), "register block reset over a failure");
    wait_until(frame_end_of(start, 16, RANGE_LATENCY) + 40);
    expect_first_fail(first_fail_word(3, 9), "after slice 0's later failure");
    expect_reg(REG_FAULT_STATUS, FAULT_BITS, 32'h0000_BB00, "faults kept through the register block resets");
    clear_faults();
  endtask

  // Range frames whose slices start apart, each followed by its Doppler
  // frame. A played frame repeats a range frame of the case.
  localparam int ALIGN_FRAMES = 8;

  int     align_frames;
  int     align_source [ALIGN_FRAMES];
  int     align_offset [ALIGN_FRAMES][4];
  int     align_delay [ALIGN_FRAMES];
  int     align_latency [4];
  longint align_in [ALIGN_FRAMES][4];
  longint align_out_last [ALIGN_FRAMES][4];
  longint align_end [ALIGN_FRAMES];
  longint align_doppler_start [ALIGN_FRAMES];
  longint align_doppler_last [ALIGN_FRAMES];
  int     align_verdicts [4];

  function automatic int doppler_reading(int frame);
    for (int d = 0; d < doppler_frames; d++) begin
      if (doppler_source[d] == frame) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic void build_aligned(longint first);
    for (int f = 0; f < align_frames; f++) begin
      int     beats;
      longint base;
      longint start;

      // Each engine's input is free, and frame f waits for the end of Doppler frame f-2
      base = first;
      if (f > 0) begin
        for (int k = 0; k < 4; k++) begin
          longint free;
          free = align_in[f - 1][k] + longint'(chirps[align_source[f - 1]]) * CHIRP_BEATS - align_offset[f][k];
          if (free > base) begin
            base = free;
          end
        end
      end
      if (f >= 2) begin
        for (int k = 0; k < 4; k++) begin
          if (base + align_offset[f][k] <= align_doppler_last[f - 2]) begin
            base = align_doppler_last[f - 2] + 1 - align_offset[f][k];
          end
        end
      end
      base += align_delay[f];

      align_end[f] = 0;
      for (int k = 0; k < 4; k++) begin
        align_in[f][k] = base + align_offset[f][k];
        align_out_last[f][k] = align_in[f][k] + longint'(chirps[align_source[f]]) * CHIRP_BEATS - 1
                               + align_latency[k];
        if (align_out_last[f][k] > align_end[f]) begin
          align_end[f] = align_out_last[f][k];
        end
      end

      beats = chirps[align_source[f]] / 2;
      start = align_end[f] + DOPPLER_AFTER_RANGE;
      if (f > 0 && align_doppler_last[f - 1] - DOPPLER_LATENCY + 1 > start) begin
        start = align_doppler_last[f - 1] - DOPPLER_LATENCY + 1;
      end
      align_doppler_start[f] = start;
      align_doppler_last[f] = start + longint'(COLUMNS) * beats - 1 + DOPPLER_LATENCY;
    end
  endfunction

  function automatic void check_aligned_rules();
    for (int f = 0; f < align_frames; f++) begin
      longint earliest;
      longint latest;
      if (doppler_reading(align_source[f]) < 0) begin
        fail($sformatf("case %s: no Doppler frame reads range frame %0d", case_name, align_source[f]));
      end
      earliest = align_in[f][0];
      latest = align_in[f][0];
      for (int k = 1; k < 4; k++) begin
        earliest = align_in[f][k] < earliest ? align_in[f][k] : earliest;
        latest = align_in[f][k] > latest ? align_in[f][k] : latest;
      end
      if (latest - earliest >= CHIRP_BEATS) begin
        fail($sformatf("schedule: range frame %0d starts more than a chirp apart", f));
      end
      if (f + 1 < align_frames && align_doppler_start[f] >= align_end[f + 1]) begin
        fail($sformatf("schedule: Doppler frame %0d starts after the last cube write of range frame %0d", f, f + 1));
      end
      if (f >= 2 && earliest <= align_doppler_last[f - 2]) begin
        fail($sformatf("schedule: range frame %0d starts before Doppler frame %0d ends", f, f - 2));
      end
    end
  endfunction

  task automatic queue_aligned();
    for (int f = 0; f < align_frames; f++) begin
      int source;
      int d;
      source = align_source[f];
      d = doppler_reading(source);
      for (int c = 0; c < chirps[source]; c++) begin
        for (int k = 0; k < 4; k++) begin
          engine_play(k, align_in[f][k] + c * CHIRP_BEATS, range_base[source] + c * CHIRP_BEATS, 1, CHIRP_BEATS,
                      c == 0);
        end
      end
      u_doppler.play(align_doppler_start[f], doppler_base[d], COLUMNS, column_beats(d), 1'b1);
      $display("range frame %0d: case frame %0d, input sofs at edges %0d %0d %0d %0d, Doppler frame from edge %0d", f,
               source, align_in[f][0], align_in[f][1], align_in[f][2], align_in[f][3], align_doppler_start[f]);
    end
  endtask

  // Each slice is read just after its own last cube write of the frame,
  // before its next frame gives a verdict
  task automatic expect_aligned_frame(int f, int set);
    int source;
    bit done [4];
    logic [31:0] status;
    source = align_source[f];
    done = '{0, 0, 0, 0};
    for (int i = 0; i < 4; i++) begin
      int k;
      k = -1;
      for (int j = 0; j < 4; j++) begin
        if (!done[j] && (k < 0 || align_out_last[f][j] < align_out_last[f][k])) begin
          k = j;
        end
      end
      done[k] = 1'b1;
      align_verdicts[k] += chirps[source];
      wait_until(align_out_last[f][k] + 40);
      expect_reg(reg_checked(k), COUNT_MASK, 32'(align_verdicts[k]),
                 $sformatf("slice %0d checked chirps after range frame %0d", k, f));
      expect_reg(reg_frame_chirps(k), CHIRPS_MASK, 32'(chirps[source]),
                 $sformatf("slice %0d chirps of range frame %0d", k, f));
      expect_reg(reg_crc_a(k), 32'hFFFF_FFFF, exp_crc[4 * source + k],
                 $sformatf("slice %0d copy A CRC of range frame %0d", k, f));
      expect_reg(reg_crc_b(k), 32'hFFFF_FFFF, exp_crc[4 * source + k],
                 $sformatf("slice %0d copy B CRC of range frame %0d", k, f));
    end
    read_reg(REG_STATUS, status);
    if (!status[set]) begin
      fail($sformatf("STATUS 0x%02h: set %0d not ready after range frame %0d", status, set, f));
    end
  endtask

  task automatic expect_aligned_doppler(int f, int checked, int set);
    int d;
    logic [31:0] status;
    d = doppler_reading(align_source[f]);
    wait_until(align_doppler_last[f] + SWAP_SETTLE);
    expect_reg(REG_D_CRC_A, 32'hFFFF_FFFF, exp_crc[4 * frames + d], $sformatf("Doppler frame %0d copy A CRC", f));
    expect_reg(REG_D_CRC_B, 32'hFFFF_FFFF, exp_crc[4 * frames + d], $sformatf("Doppler frame %0d copy B CRC", f));
    expect_reg(REG_D_CHECKED, COUNT_MASK, 32'(checked), $sformatf("checked frames after Doppler frame %0d", f));
    if (set >= 0) begin
      read_reg(REG_STATUS, status);
      if (status[set]) begin
        fail($sformatf("STATUS 0x%02h: set %0d still ready after the check of Doppler frame %0d", status, set, f));
      end
    end
    check_log(d);
  endtask

  task automatic finish_aligned(string name);
    if (observed_status !== expected_status) begin
      fail($sformatf("%s: FAULT_STATUS bits seen 0x%08h, expected 0x%08h", name, observed_status, expected_status));
    end
    $display("%s: %0d range frames, faults 0x%08h", name, align_frames, observed_status);
  endtask

  // Engine 1 starts each frame 450 cycles ahead of the others and writes its
  // cube 150 cycles behind its input, against their 300. Its first cube write
  // therefore comes before slice 0's input sof. CHIRPS is written after slice
  // 0's input sof of the frame before, so only the first input sof of the
  // frame can give every slice the count written for it.
  localparam int SKEW_LEAD          = 450;
  localparam int SKEW_LATENCY       = 300;
  localparam int SKEW_EARLY_LATENCY = 150;

  task automatic test_skew();
    int     order [5];
    longint finish;

    load_case("chirps");
    order = '{0, 1, 0, 0, 0};
    align_frames = 5;
    align_latency = '{SKEW_LATENCY, SKEW_EARLY_LATENCY, SKEW_LATENCY, SKEW_LATENCY};
    for (int f = 0; f < align_frames; f++) begin
      align_source[f] = order[f];
      align_delay[f] = 0;
      for (int k = 0; k < 4; k++) begin
        align_offset[f][k] = k == 1 ? 0 : SKEW_LEAD + SLICE_SKEW * k;
      end
    end
    for (int k = 0; k < 4; k++) begin
      engine_latency(k, align_latency[k]);
    end
    write_reg(REG_CHIRPS, 32'(chirps[order[0]]));
    build_aligned(core_cycle + 100);
    check_aligned_rules();
    queue_aligned();
    finish = align_doppler_last[align_frames - 1] + SWAP_SETTLE + 2000;
    watchdog_limit = finish + 20000;
    watch_reset();
    align_verdicts = '{0, 0, 0, 0};

    fork
      watch_faults(finish);
      for (int f = 0; f < align_frames; f++) begin
        expect_aligned_frame(f, f % 2);
      end
      for (int f = 0; f < align_frames; f++) begin
        expect_aligned_doppler(f, f + 1, f % 2);
      end
      for (int f = 1; f < align_frames; f++) begin
        wait_until(align_in[f - 1][0] + 200);
        write_reg(REG_CHIRPS, 32'(chirps[order[f]]));
        if (core_cycle >= align_in[f][1]) begin
          fail($sformatf("schedule: CHIRPS of range frame %0d written after its first input sof", f));
        end
      end
    join
    finish_aligned("skew");
  endtask

  // A core reset released after engines 1 to 3 have started frame 2 and
  // before engine 0 has. Frame 2 is left out by every slice, and frame 3 is
  // the first that they all take.
  localparam int REJOIN_LATENCY = 150;
  localparam int REJOIN_LAG     = 400;
  localparam int REJOIN_RELEASE = 250;
  localparam int REJOIN_RESET   = 36;
  localparam int REJOIN_FRAME   = 2;

  task automatic test_rejoin();
    longint      start;
    longint      finish;
    logic [31:0] value;

    load_case("workload");
    align_frames = 7;
    align_latency = '{REJOIN_LATENCY, REJOIN_LATENCY, REJOIN_LATENCY, REJOIN_LATENCY};
    for (int f = 0; f < align_frames; f++) begin
      align_source[f] = f % 2;
      align_delay[f] = 0;
      for (int k = 0; k < 4; k++) begin
        align_offset[f][k] = 2 * SLICE_SKEW * k;
      end
    end

    // Frame 2 waits until Doppler frame 0 has been read back
    align_offset[REJOIN_FRAME] = '{REJOIN_LAG, 0, 0, 0};
    align_delay[REJOIN_FRAME] = 3000;

    range_latency(REJOIN_LATENCY);
    write_reg(REG_CHIRPS, 32'd16);
    build_aligned(core_cycle + 100);
    check_aligned_rules();
    queue_aligned();
    start = align_in[REJOIN_FRAME][1];
    finish = align_doppler_last[align_frames - 1] + SWAP_SETTLE + 2000;
    watchdog_limit = finish + 20000;
    watch_reset();
    align_verdicts = '{0, 0, 0, 0};

    fork
      watch_faults(finish);
      begin
        expect_aligned_frame(0, 0);
        expect_aligned_frame(1, 1);

        // Frame 2 leaves no trace but slice 0's verdicts, which the rules leave open
        wait_until(align_end[REJOIN_FRAME] + 40);
        for (int k = 0; k < 4; k++) begin
          expect_reg(reg_crc_a(k), 32'hFFFF_FFFF, CRC_RESET,
                     $sformatf("slice %0d copy A CRC after the skipped frame", k));
          expect_reg(reg_crc_b(k), 32'hFFFF_FFFF, CRC_RESET,
                     $sformatf("slice %0d copy B CRC after the skipped frame", k));
          expect_reg(reg_frame_chirps(k), CHIRPS_MASK, 32'h0, $sformatf("slice %0d chirps after the skipped frame", k));
        end
        expect_reg(REG_STATUS, 32'h3, 32'h0, "no set ready after the skipped frame");
        for (int k = 1; k < 4; k++) begin
          expect_reg(reg_checked(k), COUNT_MASK, 32'h0,
                     $sformatf("slice %0d checked chirps after the skipped frame", k));
        end
        read_reg(reg_checked(0), value);
        align_verdicts = '{int'(value & COUNT_MASK), 0, 0, 0};
        $display("slice 0 gave %0d verdicts in the skipped frame", align_verdicts[0]);

        for (int f = REJOIN_FRAME + 1; f < align_frames; f++) begin
          expect_aligned_frame(f, (f - REJOIN_FRAME - 1) % 2);
        end
      end
      begin
        expect_aligned_doppler(0, 1, 0);
        expect_aligned_doppler(REJOIN_FRAME, 0, -1);
        for (int f = REJOIN_FRAME + 1; f < align_frames; f++) begin
          expect_aligned_doppler(f, f - REJOIN_FRAME, (f - REJOIN_FRAME - 1) % 2);
        end
      end
      begin
        wait_until(start + REJOIN_RELEASE - REJOIN_RESET);
        if (core_cycle <= align_in[REJOIN_FRAME][1] + REJOIN_LATENCY
            || core_cycle + REJOIN_RESET >= align_in[REJOIN_FRAME][0]) begin
          fail("schedule: the core reset does not fall between the slices' starts of frame 2");
        end
        pulse_core_reset(REJOIN_RESET);
        $display("core reset released at edge %0d, frame 2 started at edges %0d and %0d", core_cycle, start,
                 align_in[REJOIN_FRAME][0]);
      end
    join
    finish_aligned("rejoin");
  endtask

  // Energy check of every group of a Doppler frame, worked out from the
  // data that the engines play
  localparam int GROUPS = COLUMNS / 4;

  longint group_difference [GROUPS];
  longint group_product [GROUPS];

  function automatic longint sample_energy(logic [31:0] sample);
    longint re;
    longint im;
    re = longint'($signed(sample[15:0])) >>> (16 - sq_width);
    im = longint'($signed(sample[31:16])) >>> (16 - sq_width);
    return re * re + im * im;
  endfunction

  function automatic logic [63:0] range_out_word(int slice, int index);
    case (slice)
      0: return u_range0.out_words[index];
      1: return u_range1.out_words[index];
      2: return u_range2.out_words[index];
      default: return u_range3.out_words[index];
    endcase
  endfunction

  function automatic bit group_fails(int group, int window);
    return group_difference[group] > (group_product[group] >> window);
  endfunction

  function automatic void model_groups(int doppler);
    int     frame;
    int     count;
    int     beats;
    longint bank [4][256];
    frame = doppler_source[doppler];
    count = chirps[frame];
    beats = count / 2;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 256; b++) begin
        bank[k][b] = 0;
      end
      for (int c = 0; c < count; c++) begin
        for (int j = 0; j < CHIRP_BEATS; j++) begin
          logic [63:0] word;
          word = range_out_word(k, range_base[frame] + c * CHIRP_BEATS + j);
          bank[k][2 * (j % 128)] += sample_energy(word[31:0]);
          bank[k][2 * (j % 128) + 1] += sample_energy(word[63:32]);
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      longint energy;
      energy = 0;
      for (int i = 0; i < 4 * beats; i++) begin
        logic [63:0] word;
        word = u_doppler.out_words[doppler_base[doppler] + 4 * g * beats + i];
        energy += sample_energy(word[31:0]) + sample_energy(word[63:32]);
      end
      group_product[g] = count * bank[g % 4][g / 4];
      group_difference[g] = (energy << 8) - group_product[g];
      if (group_difference[g] < 0) begin
        group_difference[g] = -group_difference[g];
      end
      if (group_fails(g, sq_width - 10) != exp_energy[1024 * doppler + g][0]) begin
        fail($sformatf("Doppler frame %0d group %0d: the bench's energy model disagrees with the case", doppler, g));
      end
    end
  endfunction

  // DCK shifts a group's limit in two stages at about the 18th edge after
  // the group's first output beat is launched, and a write is applied two
  // cfg_clk cycles after its handshake. The bench does not know the stages
  // to the edge, so it sweeps the handshake over ten edges that bring the
  // new value in on either side of them, five in each Doppler frame, whose
  // starts differ in parity. Some groups of the case fail at a window of 9,
  // so the window is 9 only from the group before each target, and 6
  // elsewhere.
  localparam int WINDOW_OLD       = 9;
  localparam int WINDOW_NEW       = 6;
  localparam int WINDOW_TIGHT     = 14;
  localparam int WINDOW_HANDSHAKE = 8;
  localparam int WINDOW_SWEEP     = 10;
  localparam int WINDOW_AHEAD     = 3;
  localparam int WINDOW_STRIDE    = 16;

  function automatic longint group_launch(int doppler, int group);
    return doppler_in_start[doppler] + longint'(4 * group) * column_beats(doppler) + DOPPLER_LATENCY;
  endfunction

  // A target fails at the tight window and passes at the old one, as does
  // the group before it. Any other group found here passes at the tight
  // window.
  function automatic int next_group(int doppler, int from, bit target);
    for (int g = from; g < GROUPS; g++) begin
      if (target ? group_fails(g, WINDOW_TIGHT) && !group_fails(g, WINDOW_OLD) && !group_fails(g - 1, WINDOW_OLD)
                 : !group_fails(g, WINDOW_TIGHT)) begin
        return g;
      end
    end
    fail($sformatf("Doppler frame %0d: no group from %0d on suits the window writes", doppler, from));
    return GROUPS - 1;
  endfunction

  function automatic longint aligned_target(longint target);
    return target + (target - cfg_phase) % 2;
  endfunction

  // Byte 1 alone, so the Parseval window stays as it is. Fault polls hold
  // the write channel for their clears, so they pause just long enough for
  // one in flight to end. A longer pause would read a fault too late for its
  // verdict.
  task automatic write_doppler_window(longint target, int window, string what);
    logic [1:0] response;
    longint accepted;
    bit dropped;
    wait_until(target - 24);
    bus_reserved = 1'b1;
    wait_cfg_edge(target - write_lead, what);
    u_axi.write_at(REG_WINDOW, 32'(window) << 8, 4'b0010, response, accepted, dropped, 1'b1);
    bus_reserved = 1'b0;
    if (dropped || response !== RESP_OKAY || accepted != target) begin
      fail($sformatf("%s: write answered %b with its handshake at edge %0d, planned for %0d", what, response,
                     accepted, target));
    end
  endtask

  task automatic doppler_window_writes();
    int     group;
    int     tight_first;
    int     tight_last;
    int     sweeps;
    longint target;

    measure_leads();
    if ((doppler_in_start[1] - doppler_in_start[0]) % 2 == 0) begin
      fail("schedule: both Doppler frames start on edges of one parity");
    end

    sweeps = 0;
    for (int d = 0; d < 2; d++) begin
      model_groups(d);
      group = WINDOW_STRIDE;
      for (int offset = WINDOW_HANDSHAKE; offset < WINDOW_HANDSHAKE + WINDOW_SWEEP; offset++) begin
        string what;
        group = next_group(d, group, 1'b1);
        target = group_launch(d, group) + offset;
        if ((target - cfg_phase) % 2 != 0) begin
          continue;
        end
        what = $sformatf("Doppler frame %0d group %0d, window %0d to %0d written %0d edges after its first beat", d,
                         group, WINDOW_OLD, WINDOW_NEW, offset);
        $display("%s: difference %0d, tolerances %0d and %0d", what, group_difference[group],
                 group_product[group] >> WINDOW_OLD, group_product[group] >> WINDOW_NEW);
        write_doppler_window(aligned_target(group_launch(d, group - 1) - WINDOW_AHEAD), WINDOW_OLD,
                             {what, ", window before"});
        write_doppler_window(target, WINDOW_NEW, what);
        sweeps++;
        group += WINDOW_STRIDE;
      end

      // A tight window over a few groups, set and lifted during groups that
      // pass it, fails the groups in between on both copies
      if (d == 1) begin
        tight_first = next_group(d, group, 1'b0);
        tight_last = next_group(d, tight_first + 12, 1'b0);
        check_allowed = 1'b1;
        for (int g = tight_first + 1; g < tight_last; g++) begin
          if (group_fails(g, WINDOW_TIGHT)) begin
            add_event(BIT_ENERGY_A, group_launch(d, g + 1) - 1);
            add_event(BIT_ENERGY_B, group_launch(d, g + 1) - 1);
          end
        end
        write_doppler_window(aligned_target(group_launch(d, tight_first) - WINDOW_AHEAD), WINDOW_TIGHT,
                             "tight Doppler window");
        target = aligned_target(group_launch(d, tight_last) - WINDOW_AHEAD);
        write_doppler_window(target, WINDOW_NEW, "Doppler window after the tight one");
        wait_until(target + 400);
        check_allowed = 1'b0;
        $display("window %0d over groups %0d to %0d of Doppler frame %0d: %0d fail", WINDOW_TIGHT, tight_first + 1,
                 tight_last - 1, d, fault_events[BIT_ENERGY_A].size());
      end
    end
    if (sweeps != WINDOW_SWEEP) begin
      fail($sformatf("%0d window writes swept, expected %0d", sweeps, WINDOW_SWEEP));
    end
  endtask

  task automatic test_window();
    plan_t plan;
    load_case("workload");
    plan = default_plan();
    plan.range_frames = 2;
    plan.doppler_frames = 2;
    plan.doppler_gap = 1;
    run_case(plan, WITH_WINDOW);
  endtask

  // One slice. Frame A's last six cube writes come five chirps late, so its
  // queue overflows and its last verdicts take frame B's first input
  // energies. Frame B gets no verdicts while its inputs keep overflowing the
  // queue, and frame C finds four of them queued at its output sof, 411
  // cycles before its own flagged energy.
  localparam int STALE_SLICE   = 0;
  localparam int STALE_LATENCY = 100;
  localparam int STALE_TAIL    = 6;
  localparam int STALE_LATE    = 5;

  task automatic test_stale();
    longint a_start;
    longint a_last;
    longint b_start;
    longint b_output;
    longint b_last;
    longint c_start;
    longint c_last;
    longint finish;
    int     k;

    load_case("parseval");
    make_plain_chirps();
    k = STALE_SLICE;
    write_reg(REG_CHIRPS, 32'd16);
    engine_latency(k, STALE_LATENCY);

    // Chirp 10 takes the first verdict after the overflow, so it comes from
    // the overflow slot, which expects a failure on both copies
    a_start = core_cycle + 100;
    for (int c = 0; c < 16; c++) begin
      int slot;
      slot = c == 16 - STALE_TAIL ? OVERFLOW_SLOT : PLAIN_SLOT;
      engine_play(k, a_start + c * CHIRP_BEATS, bench_word(slot, 0), 1, CHIRP_BEATS, c == 0, c >= 16 - STALE_TAIL);
      if (c >= 16 - STALE_TAIL) begin
        engine_play_output(k, a_start + STALE_LATENCY + (c + STALE_LATE) * CHIRP_BEATS, bench_word(slot, 0), 1,
                           CHIRP_BEATS, 1'b0);
      end
    end
    a_last = a_start + STALE_LATENCY + (16 + STALE_LATE) * CHIRP_BEATS - 1;

    // Frame B's first two chirps match frame A's energy, so that A's last
    // verdicts pass on them, and the rest would fail frame C's chirp 0
    b_start = a_start + 16 * CHIRP_BEATS;
    b_output = a_last + 150;
    for (int c = 0; c < 16; c++) begin
      int slot;
      slot = c < 2 ? PLAIN_SLOT : PLAIN_SLOT + 15;
      engine_play(k, b_start + c * CHIRP_BEATS, bench_word(slot, 0), 1, CHIRP_BEATS, c == 0, 1'b1);
      engine_play_output(k, b_output + c * CHIRP_BEATS, bench_word(slot, 0), 1, CHIRP_BEATS, c == 0);
    end
    b_last = b_output + 16 * CHIRP_BEATS - 1;

    c_start = b_last + 200;
    for (int c = 0; c < 16; c++) begin
      engine_play(k, c_start + c * CHIRP_BEATS, bench_word(PLAIN_SLOT + c, 0), 1, CHIRP_BEATS, c == 0);
    end
    c_last = c_start + 16 * CHIRP_BEATS - 1 + STALE_LATENCY;
    finish = c_last + SWAP_SETTLE + 200;
    watchdog_limit = finish + 20000;
    $display("stale: frames A, B and C start at edges %0d, %0d and %0d on slice %0d, B's cube writes at %0d",
             a_start, b_start, c_start, k, b_output);

    watch_reset();
    check_allowed = 1'b1;
    fork
      watch_faults(finish);
      begin
        wait_until(a_last + 40);
        expect_reg(reg_checked(k), COUNT_MASK, 32'd16, "checked chirps after frame A");
        expect_first_fail(first_fail_word(k, 16 - STALE_TAIL), "frame A's chirp after the overflow");
        write_first_fail(FIRST_FAIL_HELD, 4'b0100, "W1C of FIRST_FAIL after frame A");
        wait_until(b_output);
        check_allowed = 1'b0;

        wait_until(b_last + 40);
        expect_reg(reg_checked(k), COUNT_MASK, 32'd16, "checked chirps after frame B");
        wait_until(c_last + 40);
        expect_reg(reg_checked(k), COUNT_MASK, 32'd32, "checked chirps after frame C");
        expect_first_fail(32'h0, "FIRST_FAIL after frame C");
        for (int j = 0; j < 4; j++) begin
          if (j != k) begin
            expect_reg(reg_checked(j), COUNT_MASK, 32'h0, $sformatf("slice %0d checked chirps", j));
          end
        end
      end
    join
    if (observed_status !== expected_status) begin
      fail($sformatf("stale: FAULT_STATUS bits seen 0x%08h, expected 0x%08h", observed_status, expected_status));
    end
    $display("stale: 32 verdicts on slice %0d, faults 0x%08h", k, observed_status);
  endtask

  // Run selection
  bit started;

  initial begin
    errors = 0;
    watchdog_limit = 200000;
    judge_pins = 1'b0;
    lockstep_allowed = 1'b0;
    check_allowed = 1'b0;
    lockstep_before = 1'b0;
    check_before = 1'b0;
    lockstep_rise = 0;
    lockstep_fall = 0;
    first_column = '{0, 0};
    longest_first_column = 0;
    check_rises = 0;
    pin_reports = 0;
    mismatch_checks = 0;
    behind_reads = '{0, 0};
    bus_reserved = 1'b0;
    started = 1'b0;
    revision = lsc_tb_revision::design_revision();
    mask_set = lsc_tb_revision::design_mask_set();
    id_expected = id_value(revision, mask_set);
    if (mask_set == 0) begin
      $display("design revision %0d, ID 0x%08h", revision, id_expected);
    end else begin
      $display("design revision %0d, mask set %0d, ID 0x%08h", revision, mask_set, id_expected);
    end
    if (revision < 0 || revision > LAST_REVISION) begin
      fail($sformatf("design revision %0d has no expectations in the bench", revision));
    end
    if (!mask_set_known(revision, mask_set)) begin
      fail($sformatf("design revision %0d, mask set %0d has no expectations in the bench", revision, mask_set));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "partition";
    end
    if (!(test_name inside {"partition", "workload", "frames", "chirps", "parseval", "cube", "deadline", "mismatch", "inject", "axi", "passthru", "resets", "minreset", "cfgreset", "ecofloor", "firstfail", "skew", "rejoin", "window", "stale"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_bench();
    end
    if (test_name == "minreset") begin
      power_on(32, 32);
    end else begin
      power_on(80, 40);
    end
    started = 1'b1;
  end

  // Each run is a process of its own, which keeps the compiled bench small.
  // Without +test the bench plays the runs that reach the slices' own logic
  // back to back, with both resets between them, because a partition signed
  // off in place is simulated with that one run.
  //
  // The floor frames join the partition run from revision 1 on, and the
  // frame alignment runs from revision 4 on, so that a partition signed off
  // in place is judged on them too. Revision 0's partition run gives the
  // signed-off RCK and DCK their power, so it stays as it was.
  initial begin
    wait (started);
    if (test_name == "partition") begin
      test_workload();
      restart_design();
      test_corruption("parseval");
      test_queue();
      if (revision > 0) begin
        restart_design();
        test_ecofloor();
      end
      restart_design();
      test_frames();
      restart_design();
      test_corruption("cube");
      restart_design();
      test_deadline();
      restart_design();
      long_doppler_frame(8);
      if (revision >= 4) begin
        restart_design();
        test_skew();
        restart_design();
        test_rejoin();
        restart_design();
        test_window();
        restart_design();
        test_stale();
      end
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frames") begin
      test_frames();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "chirps") begin
      test_chirps();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "parseval") begin
      test_corruption("parseval");
      test_queue();
      restart_design();
      test_ecofloor();
      restart_design();
      test_firstfail();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cube") begin
      test_corruption("cube");
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "deadline") begin
      test_deadline();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mismatch") begin
      test_mismatch();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "inject") begin
      test_inject();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      test_axi();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "passthru") begin
      test_passthru();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "minreset") begin
      test_minreset();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cfgreset") begin
      test_cfgreset();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecofloor") begin
      test_ecofloor();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "firstfail") begin
      test_firstfail();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "skew") begin
      test_skew();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rejoin") begin
      test_rejoin();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "window") begin
      test_window();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stale") begin
      test_stale();
      wait_core(20);
      finish_bench();
    end
  end

  task automatic finish_bench();
    int total;
    total = errors + u_axi.errors + u_pt.errors + u_range0.errors + u_range1.errors + u_range2.errors
            + u_range3.errors + u_doppler.errors;
    if (longest_first_column > 0) begin
      $display("Doppler column 0 at most %0d beats, limit %0d", longest_first_column, COLUMN_LIMIT);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total, test_name);
    end
    $finish;
  endtask

endmodule
