`timescale 1ns/1ps
// Register map, fault bits and engine timing used across the testbench
package lsc_tb_pkg;

  // Registers
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CHIRPS       = 12'h004;
  localparam logic [11:0] REG_WINDOW       = 12'h008;
  localparam logic [11:0] REG_DEADLINE     = 12'h00C;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h010;
  localparam logic [11:0] REG_FAULT_MASK   = 12'h014;
  localparam logic [11:0] REG_FAULT_INJECT = 12'h018;
  localparam logic [11:0] REG_CHIRP_INDEX  = 12'h01C;
  localparam logic [11:0] REG_STATUS       = 12'h020;
  localparam logic [11:0] REG_FIRST_FAIL   = 12'h024;
  localparam logic [11:0] REG_D_CRC_A      = 12'h140;
  localparam logic [11:0] REG_D_CRC_B      = 12'h144;
  localparam logic [11:0] REG_D_CHECKED    = 12'h148;
  localparam logic [11:0] REG_D_COLUMN     = 12'h14C;
  localparam logic [11:0] LOG_BASE         = 12'h800;

  localparam logic [23:0] ID_BLOCK      = 24'h4C_5343;
  localparam logic [31:0] CRC_RESET     = 32'hFFFF_FFFF;
  localparam logic [31:0] CHIRPS_MASK   = 32'h0000_01FF;
  localparam logic [31:0] WINDOW_MASK   = 32'h0000_1F1F;
  localparam logic [31:0] DEADLINE_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] COUNT_MASK    = 32'h0000_FFFF;
  localparam logic [31:0] INDEX_MASK    = 32'h0000_03FF;
  localparam logic [31:0] STATUS_MASK   = 32'h0000_001F;
  localparam logic [31:0] COLUMN_MASK   = 32'h0000_00FF;

  // FIRST_FAIL of revision 1
  localparam logic [31:0] FIRST_FAIL_HELD  = 32'h0001_0000;
  localparam int          FIRST_FAIL_SLICE = 12;

  // Parseval floor of revision 1
  localparam longint PARSEVAL_FLOOR = 4096;

  // Revision 2 keeps revision 1 and changes the ID's stepping from 1 to 0.
  // Revision 3 is a new mask set with revision 2's function and stepping 3.
  // Revision 4 aligns the slices' frames and reads stepping 4.
  localparam int LAST_REVISION = 4;

  // Stepping by revision. The stepping is a code, not a count, so each
  // revision names its own. A revision outside 0 to LAST_REVISION has none,
  // and the bench fails it at time 0.
  function automatic logic [7:0] id_stepping(int revision);
    case (revision)
      0, 1:    return 8'h01;
      2:       return 8'h00;
      3:       return 8'h03;
      4:       return 8'h04;
      default: return 8'hXX;
    endcase
  endfunction

  // The trial of revision 3 (mask set 1) flips every stepping bit in metal,
  // so it reads stepping 0xFC. The bench states that value here; it never
  // takes it from the design. Any other mask set has no expectations, and
  // the bench fails it at time 0.
  localparam int TRIAL_MASK_SET = 1;
  localparam logic [7:0] TRIAL_STEPPING = 8'hFC;

  function automatic bit mask_set_known(int revision, int mask_set);
    return mask_set == 0 || (revision == 3 && mask_set == TRIAL_MASK_SET);
  endfunction

  function automatic logic [31:0] id_value(int revision, int mask_set);
    if (mask_set == 0) begin
      return {ID_BLOCK, id_stepping(revision)};
    end
    return {ID_BLOCK, mask_set_known(revision, mask_set) ? TRIAL_STEPPING : 8'hXX};
  endfunction

  // Fault bits, shared by status, mask and injection
  localparam logic [31:0] FAULT_BITS     = 32'h0013_FF1F;
  localparam logic [31:0] LOCKSTEP_BITS  = 32'h0000_001F;
  localparam int          BIT_DOPPLER    = 4;
  localparam int          BIT_PARSEVAL_A = 8;
  localparam int          BIT_PARSEVAL_B = 12;
  localparam int          BIT_ENERGY_A   = 16;
  localparam int          BIT_ENERGY_B   = 17;
  localparam int          BIT_DEADLINE   = 20;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Engine model
  localparam int CHIRP_BEATS     = 512;
  localparam int COLUMNS         = 4096;
  localparam int RANGE_LATENCY   = 200;
  localparam int DOPPLER_LATENCY = 40;
  localparam int RANGE_DEPTH     = 65536;
  localparam int LONG_CHIRPS     = 132;
  localparam int DOPPLER_DEPTH   = COLUMNS * LONG_CHIRPS / 2;
  localparam int MAX_FRAMES      = 8;
  localparam int MAX_CHIRPS      = 256;

  // Range chirps that the testbench makes itself sit above the case data
  localparam int BENCH_BASE   = RANGE_DEPTH / 2;
  localparam int BENCH_CHIRPS = (RANGE_DEPTH - BENCH_BASE) / CHIRP_BEATS;

  // Data rules and check bounds, in core cycles
  localparam int DOPPLER_AFTER_RANGE = 64;
  localparam int VERDICT_MARGIN      = 48;
  localparam int READ_SLACK          = 16;
  localparam int SWAP_SETTLE         = 64;

  localparam logic [63:0] SENTINEL = 64'h5A5A_C3C3_0F0F_9696;

  function automatic logic [11:0] reg_crc_a(int slice);
    return 12'h100 + 12'(16 * slice);
  endfunction

  function automatic logic [11:0] reg_crc_b(int slice);
    return 12'h104 + 12'(16 * slice);
  endfunction

  function automatic logic [11:0] reg_checked(int slice);
    return 12'h108 + 12'(16 * slice);
  endfunction

  function automatic logic [11:0] reg_frame_chirps(int slice);
    return 12'h10C + 12'(16 * slice);
  endfunction

  function automatic logic [11:0] reg_log_lo(int word);
    return LOG_BASE + 12'(8 * word);
  endfunction

  function automatic logic [11:0] reg_log_hi(int word);
    return LOG_BASE + 12'(8 * word + 4);
  endfunction

  // Cube data of the testbench's own Doppler frames (splitmix64)
  function automatic logic [63:0] scramble(longint value);
    logic [63:0] x;
    x = 64'(value) + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // CRC-32 of one beat, data[7:0] first, without the final inversion
  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [63:0] data);
    for (int i = 0; i < 64; i++) begin
      crc = (crc[0] ^ data[i]) ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic bit is_log_address(logic [11:0] address);
    return address >= LOG_BASE && address < LOG_BASE + 12'h200;
  endfunction

  // Copy B corruptions: FLIP_VALID acts on the next cycle, the FLIP kinds
  // on the next beat and the IDLE kinds on the next cycle without a beat.
  // They are plain constants because the file list may name this package
  // after the files that use it.
  localparam int FLIP_DATA  = 0;
  localparam int FLIP_VALID = 1;
  localparam int FLIP_SOF   = 2;
  localparam int FLIP_SOC   = 3;
  localparam int IDLE_SOC   = 4;
  localparam int IDLE_DATA  = 5;

  function automatic string flip_name(int kind);
    case (kind)
      FLIP_DATA:  return "data";
      FLIP_VALID: return "valid";
      FLIP_SOF:   return "sof";
      FLIP_SOC:   return "soc";
      IDLE_SOC:   return "idle soc";
      default:    return "idle data";
    endcase
  endfunction

  localparam int SIDE_IN  = 0;
  localparam int SIDE_OUT = 1;

endpackage
