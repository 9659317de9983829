// AXI4-Lite slave and register block on cfg_clk. The configuration registers
// drive the core logic directly, and core values are read from core-domain
// flops, because both clocks come from one source and are timed together.
// A log read raises log_pending until the core side has caught DCK's answer,
// and ends with SLVERR if the core is, or goes, into reset meanwhile, or if no
// answer has come in time.
//
// cfg_rst_n asserts asynchronously. The ready and valid outputs fall with it
// at the pins (rst_early_n gates them and nothing else), while the flops see
// the reset only through the synchronizer (rst_n), from the second edge after
// the first edge at which the pin was low. A handshake that the master saw cut
// off at that first edge still fires inside. So a write is held for two
// cycles and applied only then, where the synchronous reset wins over it: no
// register takes a write that the master did not see accepted. A read cut off
// so loads only the read channel's own state (and may raise log_pending),
// which nothing outside sees before the reset clears it.
module lsc_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_early_n,

  // AXI4-Lite slave
  input  logic [11:0]           s_axil_awaddr,
  input  logic [2:0]            s_axil_awprot,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic [2:0]            s_axil_arprot,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // Configuration
  output logic [8:0]            chirps,
  output logic [4:0]            rck_win,
  output logic [4:0]            dck_win,
  output logic [23:0]           deadline,
  output logic [15:0]           fault_mask,
  output logic [15:0]           fault_clear,
  output logic [4:0]            inj_mismatch,
  output logic [3:0]            inj_parseval_a,
  output logic [3:0]            inj_parseval_b,
  output logic                  inj_energy_a,
  output logic                  inj_energy_b,

  // Core-domain values
  input  logic                  core_in_reset,
  input  logic [15:0]           fault_status,
  input  logic [9:0]            chirp_index,
  input  logic [1:0]            set_ready,
  input  logic [1:0]            timer_running,
  input  logic [3:0][31:0]      rck_crc_a,
  input  logic [3:0][31:0]      rck_crc_b,
  input  logic [3:0][15:0]      rck_checked,
  input  logic [3:0][8:0]       rck_frame_chirps,
  input  logic [31:0]           dck_crc_a,
  input  logic [31:0]           dck_crc_b,
  input  logic [15:0]           dck_checked,
  input  logic [7:0]            dck_column,

  // Signature log
  output logic                  log_pending,
  output logic [5:0]            log_addr,
  input  logic                  log_answered,
  input  logic [63:0]           log_word
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h4C53_4301;

  localparam logic [9:0]  WORD_ID = 10'h000;
  localparam logic [9:0]  WORD_CHIRPS = 10'h001;
  localparam logic [9:0]  WORD_WINDOW = 10'h002;
  localparam logic [9:0]  WORD_DEADLINE = 10'h003;
  localparam logic [9:0]  WORD_FAULT_STATUS = 10'h004;
  localparam logic [9:0]  WORD_FAULT_MASK = 10'h005;
  localparam logic [9:0]  WORD_FAULT_INJECT = 10'h006;
  localparam logic [9:0]  WORD_CHIRP_INDEX = 10'h007;
  localparam logic [9:0]  WORD_STATUS = 10'h008;
  localparam logic [9:0]  WORD_D_CRC_A = 10'h050;
  localparam logic [9:0]  WORD_D_CRC_B = 10'h051;
  localparam logic [9:0]  WORD_D_CHECKED = 10'h052;
  localparam logic [9:0]  WORD_D_COLUMN = 10'h053;

  localparam logic [4:0]  WIN_RESET = 5'(lsc_pkg::WIN_RESET);

  // Loaded at the handshake and counted down to 0, so that a log read still
  // unanswered ends with rvalid in the 24th cycle after the handshake
  localparam logic [4:0]  LOG_TIMER_LOAD = 5'd22;

  // Protection, the byte offset and the top byte lane are ignored
  logic unused_inputs;

  assign unused_inputs = ^{s_axil_awprot, s_axil_arprot, s_axil_awaddr[1:0], s_axil_araddr[1:0],
                           s_axil_wstrb[3], s_axil_wdata[31:24]};

  // Fault registers keep only the 16 defined bits, in register order
  function automatic logic [23:0] unpack_faults(input logic [15:0] faults);
    return {3'd0, faults[15], 2'b00, faults[14:5], 3'b000, faults[4:0]};
  endfunction

  // Register views
  logic [15:0] fault_inject;
  logic [31:0] window_value;

  assign fault_inject = {1'b0, inj_energy_b, inj_energy_a, inj_parseval_b, inj_parseval_a, inj_mismatch};
  assign window_value = {19'd0, dck_win, 3'd0, rck_win};

  // Write decode
  logic        write_ready;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [23:0] write_mask;
  logic [23:0] write_bits;
  logic [8:0]  chirps_merged;
  logic [4:0]  rck_win_merged;
  logic [4:0]  dck_win_merged;
  logic [23:0] deadline_merged;
  logic [15:0] fault_write_mask;
  logic [15:0] fault_write_bits;
  logic [15:0] mask_merged;
  logic [14:0] inject_merged;
  logic        chirps_ok;
  logic        write_ok;
  logic [23:0] write_value;

  // The handshake as the flops see it; the pin's awready and wready are this
  // ready gated by rst_early_n
  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];
  assign write_mask = {{8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign write_bits = s_axil_wdata[23:0] & write_mask;

  assign chirps_merged = (chirps & ~write_mask[8:0]) | write_bits[8:0];
  assign rck_win_merged = (rck_win & ~write_mask[4:0]) | write_bits[4:0];
  assign dck_win_merged = (dck_win & ~write_mask[12:8]) | write_bits[12:8];
  assign deadline_merged = (deadline & ~write_mask) | write_bits;
  assign fault_write_mask = {write_mask[20], write_mask[17:8], write_mask[4:0]};
  assign fault_write_bits = {write_bits[20], write_bits[17:8], write_bits[4:0]};
  assign mask_merged = (fault_mask & ~fault_write_mask) | fault_write_bits;
  assign inject_merged = (fault_inject[14:0] & ~fault_write_mask[14:0]) | fault_write_bits[14:0];

  // Reserved bits of the written word are ignored by the rule
  assign chirps_ok = (chirps_merged[1:0] == 2'b00) & (chirps_merged >= 9'd16) & (chirps_merged <= 9'd256);

  always_comb begin
    case (write_word)
      WORD_CHIRPS: write_ok = chirps_ok;
      WORD_WINDOW: write_ok = 1'b1;
      WORD_DEADLINE: write_ok = 1'b1;
      WORD_FAULT_STATUS: write_ok = 1'b1;
      WORD_FAULT_MASK: write_ok = 1'b1;
      WORD_FAULT_INJECT: write_ok = 1'b1;
      default: write_ok = 1'b0;
    endcase
  end

  // The register's new contents in its read layout, or for FAULT_STATUS the
  // bits to clear. Bit 20 of FAULT_INJECT has no injection and stays 0.
  always_comb begin
    case (write_word)
      WORD_CHIRPS: write_value = {15'd0, chirps_merged};
      WORD_WINDOW: write_value = {11'd0, dck_win_merged, 3'd0, rck_win_merged};
      WORD_DEADLINE: write_value = deadline_merged;
      WORD_FAULT_STATUS: write_value = unpack_faults(fault_write_bits);
      WORD_FAULT_MASK: write_value = unpack_faults(mask_merged);
      WORD_FAULT_INJECT: write_value = unpack_faults({1'b0, inject_merged});
      default: write_value = 24'd0;
    endcase
  end

  // Write channel
  logic write_response;
  logic write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= !write_ready & !write_response & s_axil_awvalid & s_axil_wvalid;
      if (write_fire) begin
        write_response <= 1'b1;
        write_error <= !write_ok;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // An accepted write waits two cycles before it is applied. If cfg_rst_n was
  // already low at the edge of its handshake, which the master then saw
  // without awready, rst_n has fallen by the edge that would apply it, and the
  // reset wins. Writes are at least three cycles apart (the response must be
  // taken first), so the merge above always starts from the applied values.
  logic        write_held;
  logic        write_due;
  logic [9:0]  held_word;
  logic [23:0] held_value;
  logic [15:0] held_faults;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      write_due <= 1'b0;
    end else begin
      write_held <= write_fire & write_ok;
      write_due <= write_held;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      held_word <= write_word;
      held_value <= write_value;
    end
  end

  assign held_faults = {held_value[20], held_value[17:8], held_value[4:0]};

  // Only the pins see rst_early_n: the handshakes and responses drop as soon
  // as cfg_rst_n asserts, while the synchronized reset is still on its way.
  assign s_axil_awready = write_ready & rst_early_n;
  assign s_axil_wready = write_ready & rst_early_n;
  assign s_axil_bvalid = write_response & rst_early_n;
  assign s_axil_bresp = write_error ? RESP_SLVERR : RESP_OKAY;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirps <= 9'd256;
      rck_win <= WIN_RESET;
      dck_win <= WIN_RESET;
      deadline <= 24'hFF_FFFF;
      fault_mask <= 16'd0;
      inj_mismatch <= 5'd0;
      inj_parseval_a <= 4'd0;
      inj_parseval_b <= 4'd0;
      inj_energy_a <= 1'b0;
      inj_energy_b <= 1'b0;
    end else if (write_due) begin
      case (held_word)
        WORD_CHIRPS: begin
          chirps <= held_value[8:0];
        end
        WORD_WINDOW: begin
          rck_win <= held_value[4:0];
          dck_win <= held_value[12:8];
        end
        WORD_DEADLINE: begin
          deadline <= held_value;
        end
        WORD_FAULT_MASK: begin
          fault_mask <= held_faults;
        end
        WORD_FAULT_INJECT: begin
          inj_mismatch <= held_value[4:0];
          inj_parseval_a <= held_value[11:8];
          inj_parseval_b <= held_value[15:12];
          inj_energy_a <= held_value[16];
          inj_energy_b <= held_value[17];
        end
        default: ;
      endcase
    end
  end

  // W1C pulse, one cfg_clk cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_clear <= 16'd0;
    end else if (write_due && held_word == WORD_FAULT_STATUS) begin
      fault_clear <= held_faults;
    end else begin
      fault_clear <= 16'd0;
    end
  end

  // Read decode
  logic        read_fire;
  logic [9:0]  read_word;
  logic [1:0]  read_slice;
  logic        read_is_log;
  logic        read_ok;
  logic [31:0] read_value;
  logic        read_held;

  // The handshake as the flops see it, like write_fire
  assign read_fire = read_ready & s_axil_arvalid;
  assign read_word = s_axil_araddr[11:2];
  assign read_slice = read_word[3:2];
  assign read_is_log = read_word[9:7] == 3'b100;

  always_comb begin
    read_ok = 1'b1;
    read_value = 32'd0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CHIRPS: read_value = {23'd0, chirps};
      WORD_WINDOW: read_value = window_value;
      WORD_DEADLINE: read_value = {8'd0, deadline};
      WORD_FAULT_STATUS: read_value = {8'd0, unpack_faults(fault_status)};
      WORD_FAULT_MASK: read_value = {8'd0, unpack_faults(fault_mask)};
      WORD_FAULT_INJECT: read_value = {8'd0, unpack_faults(fault_inject)};
      WORD_CHIRP_INDEX: read_value = {22'd0, chirp_index};
      WORD_STATUS: read_value = {27'd0, core_in_reset, timer_running, set_ready};
      WORD_D_CRC_A: read_value = dck_crc_a;
      WORD_D_CRC_B: read_value = dck_crc_b;
      WORD_D_CHECKED: read_value = {16'd0, dck_checked};
      WORD_D_COLUMN: read_value = {24'd0, dck_column};
      default: begin
        if (read_word[9:4] == 6'h04) begin
          case (read_word[1:0])
            2'd0: read_value = rck_crc_a[read_slice];
            2'd1: read_value = rck_crc_b[read_slice];
            2'd2: read_value = {16'd0, rck_checked[read_slice]};
            default: read_value = {23'd0, rck_frame_chirps[read_slice]};
          endcase
        end else begin
          read_ok = 1'b0;
        end
      end
    endcase
  end

  // A read accepted after a write's handshake but before the write is applied
  // returns the written value, as if the register had taken it at once
  assign read_held = (write_held | write_due) & (held_word == read_word) & (held_word != WORD_FAULT_STATUS);

  // Read channel
  logic       read_ready;
  logic       read_response;
  logic       read_error;
  logic       log_high;
  logic [4:0] log_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      read_error <= 1'b0;
      s_axil_rdata <= 32'd0;
      log_pending <= 1'b0;
      log_addr <= 6'd0;
      log_high <= 1'b0;
      log_timer <= 5'd0;
    end else if (read_fire) begin
      read_ready <= 1'b0;
      if (read_is_log && !core_in_reset) begin
        log_pending <= 1'b1;
        log_addr <= s_axil_araddr[8:3];
        log_high <= s_axil_araddr[2];
        log_timer <= LOG_TIMER_LOAD;
      end else begin
        read_response <= 1'b1;
        read_error <= !read_ok;
        s_axil_rdata <= read_held ? {8'd0, held_value} : read_value;
      end
    end else if (log_pending) begin
      if (core_in_reset || (!log_answered && log_timer == 5'd0)) begin
        log_pending <= 1'b0;
        read_response <= 1'b1;
        read_error <= 1'b1;
        s_axil_rdata <= 32'd0;
      end else if (log_answered) begin
        log_pending <= 1'b0;
        read_response <= 1'b1;
        read_error <= 1'b0;
        s_axil_rdata <= log_high ? log_word[63:32] : log_word[31:0];
      end else begin
        log_timer <= log_timer - 5'd1;
      end
    end else if (read_response) begin
      if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end else begin
      // arready rises only for a waiting request, like awready and wready
      read_ready <= s_axil_arvalid;
    end
  end

  assign s_axil_arready = read_ready & rst_early_n;
  assign s_axil_rvalid = read_response & rst_early_n;
  assign s_axil_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

endmodule
