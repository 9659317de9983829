`timescale 1ns/1ps
// Cube memory and CFAR cluster stand-ins around the pass-through
module lsc_tb_passthru (
  input  logic         clk,

  output logic [511:0] in_data,
  output logic         in_valid,
  input  logic         in_credit,
  input  logic [511:0] out_data,
  input  logic         out_valid,
  output logic         out_credit
);

  localparam int CREDITS = 6;
  localparam int STAGES  = 2;

  typedef struct packed {
    logic         valid;
    logic [511:0] data;
  } word_t;

  bit           enable;
  bit           judging;
  int           flush_count;
  int           reset_left;
  int           deaf_left;
  int           credits;
  int           words_sent;
  int           words_received;
  int           credits_received;
  int           neighbour_resets;
  int           errors;
  bit           seen_word;
  logic [511:0] last_word;
  word_t        word_history [STAGES];
  logic         credit_history [STAGES];
  int           credit_delays [$];

  function automatic void report(string message);
    errors++;
    $error("%s", message);
  endfunction

  // Both neighbours come out of their own reset a few cycles after power-up
  initial begin
    enable = 1'b0;
    judging = 1'b0;
    flush_count = 0;
    reset_left = STAGES + 1;
    deaf_left = STAGES + 2;
    credits = CREDITS;
    words_sent = 0;
    words_received = 0;
    credits_received = 0;
    neighbour_resets = 0;
    errors = 0;
    seen_word = 1'b0;
    last_word = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      word_history[i] = '0;
      credit_history[i] = 1'b0;
    end
  end

  // Both neighbours hold valid and credit low for `cycles` edges. Their
  // reset asserts asynchronously, so they also ignore what arrives at the
  // edge after it ends.
  task automatic neighbour_reset(int cycles);
    reset_left = cycles;
    deaf_left = cycles + 1;
    wait (deaf_left == 0);
    neighbour_resets++;
  endtask

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Every word and credit reaches the far side exactly two edges after it was sampled
  always @(posedge clk) begin
    if (judging) begin
      if (out_valid !== word_history[STAGES - 1].valid) begin
        report($sformatf("pt_out_valid %b, expected %b two dsp_clk edges after the input", out_valid,
                         word_history[STAGES - 1].valid));
      end else if (out_valid && out_data !== word_history[STAGES - 1].data) begin
        report("pt_out_data differs from the word sent two dsp_clk edges earlier");
      end else if (!out_valid && seen_word && out_data !== last_word) begin
        report("pt_out_data changed without a valid word");
      end
      if (in_credit !== credit_history[STAGES - 1]) begin
        report($sformatf("pt_in_credit %b, expected %b two dsp_clk edges after pt_out_credit", in_credit,
                         credit_history[STAGES - 1]));
      end
      if (out_valid === 1'b1) begin
        seen_word = 1'b1;
        last_word = out_data;
      end
    end

    for (int i = STAGES - 1; i > 0; i--) begin
      word_history[i] = word_history[i - 1];
      credit_history[i] = credit_history[i - 1];
    end
    word_history[0] = {in_valid, in_data};
    credit_history[0] = out_credit;

    // The stages have no reset, so judging starts once both sides have been low long enough
    if (in_valid === 1'b0 && out_credit === 1'b0) begin
      if (flush_count < STAGES) begin
        flush_count++;
      end
    end else begin
      flush_count = 0;
    end
    if (flush_count >= STAGES) begin
      judging = 1'b1;
    end
  end

  // Neighbour traffic with a credit loop
  always @(posedge clk) begin
    bit send;
    bit give;
    if (deaf_left > 0) begin
      deaf_left--;
      credits = CREDITS;
      credit_delays.delete();
    end else if (judging) begin
      if (in_credit === 1'b1) begin
        credits++;
        credits_received++;
        if (credits > CREDITS) begin
          report($sformatf("cube memory holds %0d credits, more than the %0d it issued", credits, CREDITS));
        end
      end
      if (out_valid === 1'b1) begin
        words_received++;
        credit_delays.push_back($urandom_range(0, 4));
      end
    end

    in_data <= random_word();
    if (reset_left > 0) begin
      reset_left--;
      in_valid <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      send = enable && credits > 0 && $urandom_range(0, 9) < 7;
      if (send) begin
        credits--;
        words_sent++;
      end
      in_valid <= send;

      give = credit_delays.size() > 0 && credit_delays[0] == 0;
      foreach (credit_delays[i]) begin
        if (credit_delays[i] > 0) begin
          credit_delays[i]--;
        end
      end
      if (give) begin
        void'(credit_delays.pop_front());
      end
      out_credit <= give;
    end
  end

endmodule
