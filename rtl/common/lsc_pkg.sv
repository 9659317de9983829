// Sizes and types shared by the partitions
package lsc_pkg;

  // Not every partition uses every size
  /* verilator lint_off UNUSEDPARAM */
  parameter int SQ_WIDTH = 16;
  parameter int WIN_RESET = SQ_WIDTH - 10;
  parameter int SQ_LATENCY = 2;

  // Chirp energies (1,024 samples) and bin energies (up to 511 chirps of 4 channels)
  parameter int SUM_WIDTH = 2 * SQ_WIDTH + 10;
  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        soc;
    logic [63:0] data;
  } side_t;

endpackage
