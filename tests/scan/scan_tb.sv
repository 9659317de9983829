`timescale 1ns/1ps
// Scan shift of every chain of one level, on its routed netlist
module scan_tb;

  `include "scan_sizes.svh"

  parameter real PERIOD = 10.0;

  string clock_name    [CLOCKS];
  int    chain_port    [CHAINS];
  int    chain_clock   [CHAINS];
  int    chain_length  [CHAINS];
  int    chain_inverts [CHAINS];
  string chain_note    [CHAINS];
  int    orphan_flops;

  `include "scan_table.svh"

  logic [CLOCKS-1:0]    clock;
  logic [PORT_BITS-1:0] scan_in;
  wire  [PORT_BITS-1:0] scan_out;

  `include "scan_dut.svh"

  // Stream per chain, and what came back before each rising edge
  bit   sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];
  int   cycles   [CHAINS];

  // Only the given clock toggles, so a flop on another clock shows as a short
  // chain. Bits go in with the clock low and are read just before it rises.
  task automatic shift(input int clock_index);
    int longest = 0;
    int count;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock_index && chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    count = 2 * longest + 20;

    for (int cycle = 0; cycle < count; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock_index) begin
          sent[chain][cycle] = $urandom_range(1);
          scan_in[chain_port[chain]] = sent[chain][cycle];
        end
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock_index) begin
          received[chain][cycle] = scan_out[chain_port[chain]];
        end
      end
      #(PERIOD / 4);
      clock[clock_index] = 1'b1;
      #(PERIOD / 2);
      clock[clock_index] = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock_index) begin
        cycles[chain] = count;
      end
    end
  endtask

  // Bits that differ from the stream delayed by the given flops; -1 where the
  // comparison window is empty
  function automatic int misses(int chain, int delay, bit inverted);
    int count = 0;
    if (delay >= cycles[chain]) begin
      return -1;
    end
    for (int cycle = delay; cycle < cycles[chain]; cycle++) begin
      if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // A failing chain is matched against every other delay and polarity, to
  // tell a short, long or broken chain apart
  function automatic string diagnose(int chain);
    int first = -1;
    int unknown = 0;
    int length = chain_length[chain];
    bit inverted = chain_inverts[chain] == 1;
    for (int cycle = length; cycle < cycles[chain]; cycle++) begin
      if (received[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
        if (first < 0) begin
          first = cycle;
        end
        if ($isunknown(received[chain][cycle])) begin
          unknown++;
        end
      end
    end
    for (int delay = 0; delay <= cycles[chain] - 20; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (misses(chain, delay, polarity) == 0) begin
          return $sformatf("bit %0d wrong (%0d unknown); comes back after %0d flops%s",
                           first, unknown, delay, polarity ? ", inverted" : "");
        end
      end
    end
    return $sformatf("bit %0d wrong (%0d unknown); matches no delay", first, unknown);
  endfunction

  initial begin
    automatic int passed = 0;
    automatic int failed = 0;
    string verdict;
    string reason;
    string clock_field;

    load_table();
    clock = '0;
    scan_in = '0;
    foreach (cycles[chain]) begin
      cycles[chain] = 0;
    end
    #(PERIOD);

    for (int clock_index = 0; clock_index < CLOCKS; clock_index++) begin
      shift(clock_index);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      reason = "";
      if (cycles[chain] == 0) begin
        reason = "not run";
      end else if (cycles[chain] < 2 * chain_length[chain] + 20) begin
        reason = $sformatf("only %0d bits shifted", cycles[chain]);
      end else if (chain_inverts[chain] < 0) begin
        reason = {"no polarity from the netlist; ", diagnose(chain)};
      end else if (misses(chain, chain_length[chain], chain_inverts[chain] == 1) != 0) begin
        reason = diagnose(chain);
      end
      if (chain_note[chain] != "") begin
        reason = {reason, reason == "" ? "" : "; ", "netlist: ", chain_note[chain]};
      end
      verdict = reason == "" ? "PASS" : "FAIL";
      if (reason == "") begin
        passed++;
      end else begin
        failed++;
      end
      clock_field = clock_name[chain_clock[chain]];
      while (clock_field.len() < 9) begin
        clock_field = {clock_field, " "};
      end
      $display("chain %2d  %s %5d  %s%s%s", chain_port[chain], clock_field,
               chain_length[chain], verdict,
               reason == "" ? (chain_inverts[chain] ? "  inverted" : "") : "  ", reason);
    end

    if (orphan_flops != 0) begin
      $display("scan flops in no chain: %0d", orphan_flops);
    end
    $display("scan %s: %0d passed, %0d failed", LEVEL, passed, failed);
    if (failed != 0 || orphan_flops != 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
