`timescale 1ns/1ps
// One FFT engine pair: copy A plays case beats, copy B follows two cycles behind
module lsc_tb_engine #(
  parameter int DEPTH   = 65536,
  parameter int LATENCY = 200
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
    logic [31:0] index;
  } beat_t;

  typedef struct {
    longint start;
    int     index;
    int     units;
    int     unit_beats;
    bit     sof;
  } segment_t;

  typedef struct {
    longint cycle;
    int     index;
  } unit_done_t;

  logic [63:0] in_words [DEPTH];
  logic [63:0] out_words [DEPTH];

  segment_t   segments [$];
  unit_done_t out_done [$];

  // Segment state
  bit       active;
  segment_t current;
  int       unit;
  int       beat;

  beat_t    delay_line [LATENCY];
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
    flip_pending = 1'b0;
    flip_done = 1'b0;
    for (int i = 0; i < LATENCY; i++) begin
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

  // Scheduling
  task automatic play(longint start, int index, int units, int unit_beats, bit sof);
    segment_t segment;
    segment.start = start;
    segment.index = index;
    segment.units = units;
    segment.unit_beats = unit_beats;
    segment.sof = sof;
    segments.push_back(segment);
  endtask

  task automatic stop();
    segments.delete();
    active = 1'b0;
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

  function automatic beat_t next_in_beat();
    beat_t result;
    result = '0;
    if (!active && segments.size() > 0 && cycle >= segments[0].start) begin
      current = segments.pop_front();
      active = 1'b1;
      unit = 0;
      beat = 0;
    end
    if (active) begin
      result.valid = 1'b1;
      result.sof = current.sof && unit == 0 && beat == 0;
      result.soc = beat == 0;
      result.last = beat == current.unit_beats - 1;
      result.index = 32'(current.index + unit * current.unit_beats + beat);
      beat++;
      if (beat == current.unit_beats) begin
        beat = 0;
        unit++;
        if (unit == current.units) begin
          active = 1'b0;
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
    side_t a_in;
    side_t a_out;
    side_t b_in;
    side_t b_out;
    int    slot;

    in_beat = next_in_beat();
    slot = int'(cycle % LATENCY);
    out_beat = delay_line[slot];
    delay_line[slot] = in_beat;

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
