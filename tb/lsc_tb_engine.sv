`timescale 1ns/1ps
// One FFT engine pair: copy A plays case beats, copy B follows two cycles behind
module lsc_tb_engine #(
  parameter int DEPTH       = 65536,
  parameter int LATENCY     = 200,
  parameter int MAX_LATENCY = 1024
) (
  input  logic        clk,
  input  longint      cycle,

  output logic        a_in_valid,
  output logic        a_in_sof,
  output logic        a_in_soc,
  output logic [63:0] a_in_data,
  output logic        a_out_valid,
  output logic        a_out_sof,
  output logic        a_out_soc,
  output logic [63:0] a_out_data,
  output logic        b_in_valid,
  output logic        b_in_sof,
  output logic        b_in_soc,
  output logic [63:0] b_in_data,
  output logic        b_out_valid,
  output logic        b_out_sof,
  output logic        b_out_soc,
  output logic [63:0] b_out_data
);
  import lsc_tb_pkg::*;

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        soc;
    logic [63:0] data;
  } side_t;

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        soc;
    logic        last;
    logic        input_only;
    logic [31:0] index;
  } beat_t;

  typedef struct {
    longint start;
    int     index;
    int     units;
    int     unit_beats;
    bit     sof;
    bit     input_only;
  } segment_t;

  typedef struct {
    longint cycle;
    int     index;
  } unit_done_t;

  logic [63:0] in_words [DEPTH];
  logic [63:0] out_words [DEPTH];

  segment_t   segments [$];
  segment_t   direct_segments [$];
  unit_done_t out_done [$];

  // Segment state, for both sides and for the output side alone
  bit       active;
  segment_t current;
  int       unit;
  int       beat;
  bit       direct_active;
  segment_t direct_segment;
  int       direct_unit;
  int       direct_position;

  int       latency;
  beat_t    delay_line [MAX_LATENCY];
  side_t    in_history [2];
  side_t    out_history [2];

  // Pending corruption of copy B
  bit         flip_pending;
  bit         flip_done;
  int         flip_side;
  int         flip_kind;
  int         flip_bit;
  longint     flip_when;
  longint     flip_cycle;
  int         errors;

  initial begin
    errors = 0;
    active = 1'b0;
    direct_active = 1'b0;
    latency = LATENCY;
    flip_pending = 1'b0;
    flip_done = 1'b0;
    for (int i = 0; i < MAX_LATENCY; i++) begin
      delay_line[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      in_history[i] = '0;
      out_history[i] = '0;
    end
    {a_in_valid, a_in_sof, a_in_soc, a_in_data} = '0;
    {a_out_valid, a_out_sof, a_out_soc, a_out_data} = '0;
    {b_in_valid, b_in_sof, b_in_soc, b_in_data} = '0;
    {b_out_valid, b_out_sof, b_out_soc, b_out_data} = '0;
  end

  // Case data
  task automatic load(string in_file, string out_file, int words);
    in_words[words - 1] = SENTINEL;
    out_words[words - 1] = SENTINEL;
    $readmemh(in_file, in_words);
    $readmemh(out_file, out_words);
    if (in_words[words - 1] === SENTINEL || out_words[words - 1] === SENTINEL) begin
      errors++;
      $error("case data missing or short: %s, %s (%0d words expected)", in_file, out_file, words);
    end
  endtask

  // Words made by the testbench itself
  task automatic put(int index, logic [63:0] in_word, logic [63:0] out_word);
    in_words[index] = in_word;
    out_words[index] = out_word;
  endtask

  // Scheduling. An input-only segment never reaches the output side.
  task automatic play(longint start, int index, int units, int unit_beats, bit sof, bit input_only = 1'b0);
    segment_t segment;
    segment.start = start;
    segment.index = index;
    segment.units = units;
    segment.unit_beats = unit_beats;
    segment.sof = sof;
    segment.input_only = input_only;
    segments.push_back(segment);
  endtask

  // Cube writes without input beats, for an engine whose output falls out of
  // step with its input. They must not meet a beat from the delay line.
  task automatic play_output(longint start, int index, int units, int unit_beats, bit sof);
    segment_t segment;
    segment.start = start;
    segment.index = index;
    segment.units = units;
    segment.unit_beats = unit_beats;
    segment.sof = sof;
    segment.input_only = 1'b0;
    direct_segments.push_back(segment);
  endtask

  // The latency may only change while nothing is in flight
  task automatic set_latency(int cycles);
    if (cycles < 1 || cycles > MAX_LATENCY) begin
      errors++;
      $error("engine latency of %0d cycles is out of range", cycles);
      return;
    end
    for (int i = 0; i < MAX_LATENCY; i++) begin
      if (delay_line[i].valid) begin
        errors++;
        $error("engine latency changed with beats in flight");
        return;
      end
    end
    latency = cycles;
  endtask

  task automatic stop();
    segments.delete();
    direct_segments.delete();
    active = 1'b0;
    direct_active = 1'b0;
  endtask

  // Output-side units completed so far, oldest first
  function automatic bit next_done(output longint at, output int index);
    unit_done_t done;
    if (out_done.size() == 0) begin
      return 1'b0;
    end
    done = out_done.pop_front();
    at = done.cycle;
    index = done.index;
    return 1'b1;
  endfunction

  // Copy B corruption, applied at the first cycle from `when` on that suits the kind
  task automatic corrupt_at(int side, int kind, int bit_index, longint when, output longint launched);
    flip_side = side;
    flip_kind = kind;
    flip_bit = bit_index;
    flip_when = when;
    flip_done = 1'b0;
    flip_pending = 1'b1;
    wait (flip_done);
    launched = flip_cycle;
  endtask

  function automatic beat_t next_beat(ref segment_t queue [$], ref bit running, ref segment_t segment,
                                      ref int unit_index, ref int beat_index);
    beat_t result;
    result = '0;
    if (!running && queue.size() > 0 && cycle >= queue[0].start) begin
      segment = queue.pop_front();
      running = 1'b1;
      unit_index = 0;
      beat_index = 0;
    end
    if (running) begin
      result.valid = 1'b1;
      result.sof = segment.sof && unit_index == 0 && beat_index == 0;
      result.soc = beat_index == 0;
      result.last = beat_index == segment.unit_beats - 1;
      result.input_only = segment.input_only;
      result.index = 32'(segment.index + unit_index * segment.unit_beats + beat_index);
      beat_index++;
      if (beat_index == segment.unit_beats) begin
        beat_index = 0;
        unit_index++;
        if (unit_index == segment.units) begin
          running = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic side_t side_of(beat_t value, bit output_side);
    side_t result;
    result.valid = value.valid;
    result.sof = value.sof;
    result.soc = value.soc;
    if (!value.valid) begin
      result.data = {$urandom, $urandom};
    end else if (output_side) begin
      result.data = out_words[value.index];
    end else begin
      result.data = in_words[value.index];
    end
    return result;
  endfunction

  // Copy B carries copy A's beats two cycles late. Its data while idle is
  // drawn on its own, so the copies differ in every idle cycle.
  function automatic side_t delayed(side_t value);
    side_t result;
    result = value;
    if (!value.valid) begin
      result.data = {$urandom, $urandom};
    end
    return result;
  endfunction

  function automatic bit flip_applies(side_t target);
    case (flip_kind)
      FLIP_VALID: return 1'b1;
      IDLE_SOC:   return !target.valid;
      IDLE_DATA:  return !target.valid;
      default:    return target.valid;
    endcase
  endfunction

  function automatic side_t flip(side_t target, side_t reference);
    side_t result;
    result = target;
    case (flip_kind)
      FLIP_DATA:  result.data[flip_bit] = ~target.data[flip_bit];
      FLIP_VALID: result.valid = ~target.valid;
      FLIP_SOF:   result.sof = ~target.sof;
      FLIP_SOC:   result.soc = ~target.soc;
      IDLE_SOC:   result.soc = ~target.soc;
      IDLE_DATA:  result.data = ~reference.data;
      default:    result = target;
    endcase
    return result;
  endfunction

  always @(posedge clk) begin
    beat_t in_beat;
    beat_t out_beat;
    beat_t direct_beat;
    side_t a_in;
    side_t a_out;
    side_t b_in;
    side_t b_out;
    int    slot;

    in_beat = next_beat(segments, active, current, unit, beat);
    slot = int'(cycle % latency);
    out_beat = delay_line[slot];
    delay_line[slot] = in_beat.input_only ? '0 : in_beat;
    direct_beat = next_beat(direct_segments, direct_active, direct_segment, direct_unit, direct_position);
    if (direct_beat.valid) begin
      if (out_beat.valid) begin
        errors++;
        $error("output-only beat meets a delayed beat at cycle %0d", cycle);
      end
      out_beat = direct_beat;
    end

    a_in = side_of(in_beat, 1'b0);
    a_out = side_of(out_beat, 1'b1);
    b_in = delayed(in_history[1]);
    b_out = delayed(out_history[1]);

    if (flip_pending && cycle >= flip_when) begin
      if (flip_side == SIDE_IN && flip_applies(b_in)) begin
        b_in = flip(b_in, in_history[1]);
        flip_cycle = cycle;
        flip_pending = 1'b0;
        flip_done = 1'b1;
      end else if (flip_side == SIDE_OUT && flip_applies(b_out)) begin
        b_out = flip(b_out, out_history[1]);
        flip_cycle = cycle;
        flip_pending = 1'b0;
        flip_done = 1'b1;
      end
    end

    in_history[1] = in_history[0];
    in_history[0] = a_in;
    out_history[1] = out_history[0];
    out_history[0] = a_out;

    if (out_beat.valid && out_beat.last) begin
      out_done.push_back('{cycle: cycle, index: int'(out_beat.index)});
    end

    {a_in_valid, a_in_sof, a_in_soc, a_in_data} <= a_in;
    {a_out_valid, a_out_sof, a_out_soc, a_out_data} <= a_out;
    {b_in_valid, b_in_sof, b_in_soc, b_in_data} <= b_in;
    {b_out_valid, b_out_sof, b_out_soc, b_out_data} <= b_out;
  end

endmodule
