// Per-chirp signature log of the cube reads, in two single-port macros that
// swap roles at each column. Column c reads the old word from u_log[(c+1) mod 2]
// at its even beats and writes the new word to u_log[c mod 2] two cycles after
// the odd beat that completes it, so reads and writes fall in opposite phases.
// Log reads of the last completed frame use a cycle in which u_log1 is free.
module dck_log (
  input  logic        clk,
  input  logic        rst_n,

  // Cube reads, copy A
  input  logic [63:0] data,
  input  logic        beat,
  input  logic        frame_last,
  input  logic [11:0] column,
  input  logic [7:0]  beat_index,
  input  logic        parity,

  // Log read port
  input  logic        log_req,
  input  logic [5:0]  log_addr,
  output logic        log_valid,
  output logic [63:0] log_data
);

  // Beat stage
  logic [31:0] fold;
  logic        even_beat;
  logic        odd_beat;
  logic        read_old;
  logic        read_macro;
  logic [7:0]  read_addr;

  always_ff @(posedge clk) begin
    fold <= {data[63:48] ^ data[47:32], data[31:16] ^ data[15:0]};
  end

  // A frame has at most 256 chirps, so beats from 128 on carry nothing to log
  assign even_beat = beat & ~beat_index[7] & ~beat_index[0];
  assign odd_beat = beat & ~beat_index[7] & beat_index[0];
  assign read_old = even_beat & (column != 12'd0);
  assign read_macro = ~column[0];
  assign read_addr = {parity, 1'b0, beat_index[6:1]};

  // Word assembly
  logic [31:0] even_fold;
  logic [31:0] odd_fold;
  logic        combine;
  logic        combine_first;
  logic        combine_macro;
  logic [7:0]  combine_addr;
  logic        combine_end;

  always_ff @(posedge clk) begin
    if (even_beat) begin
      even_fold <= fold;
    end
    if (odd_beat) begin
      odd_fold <= fold;
      combine_first <= (column == 12'd0);
      combine_macro <= column[0];
      combine_addr <= read_addr;
      combine_end <= frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine <= 1'b0;
    end else begin
      combine <= odd_beat;
    end
  end

  // Old word capture
  logic        old_pending;
  logic        old_macro;
  logic [63:0] old_word;
  logic [63:0] read_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_pending <= 1'b0;
    end else begin
      old_pending <= read_old;
    end
  end

  always_ff @(posedge clk) begin
    if (read_old) begin
      old_macro <= read_macro;
    end
    if (old_pending) begin
      old_word <= read_data[old_macro];
    end
  end

  // Signature update
  logic [63:0] fresh;
  logic [63:0] new_word;

  assign fresh = {odd_fold, even_fold};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (combine_first) begin
        new_word[16*i +: 16] = fresh[16*i +: 16];
      end else begin
        new_word[16*i +: 16] = {old_word[16*i +: 15], old_word[16*i + 15]} ^ fresh[16*i +: 16];
      end
    end
  end

  // Write stage
  // A write that meets the next column's first read on the same macro is held
  // for one cycle. Reads of one macro never come in consecutive cycles, so the
  // hold always ends in the next cycle, well before the word is read back.
  logic        write_pending;
  logic        write_macro;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        write_end;
  logic [1:0]  reading;
  logic [1:0]  writing;

  assign reading = {read_old & read_macro, read_old & ~read_macro};
  assign writing = {write_pending & write_macro, write_pending & ~write_macro} & ~reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (combine) begin
      write_pending <= 1'b1;
    end else if (|writing) begin
      write_pending <= 1'b0;
    end
  end

  no_lost_write: assert property (@(posedge clk) disable iff (!rst_n) combine |-> !write_pending || (|writing));

  always_ff @(posedge clk) begin
    if (combine) begin
      write_macro <= combine_macro;
      write_addr <= combine_addr;
      write_data <= new_word;
      write_end <= combine_end;
    end
  end

  // Completed frame
  logic done_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_parity <= 1'b1;
    end else if ((|writing) & write_end) begin
      done_parity <= write_addr[7];
    end
  end

  // Log read
  logic       log_pending;
  logic [5:0] log_word;
  logic       log_read;
  logic       log_answer;

  assign log_read = log_pending & ~reading[1] & ~writing[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
      log_answer <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      if (log_req) begin
        log_pending <= 1'b1;
      end else if (log_read) begin
        log_pending <= 1'b0;
      end
      log_answer <= log_read;
      log_valid <= log_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (log_req) begin
      log_word <= log_addr;
    end
    if (log_answer) begin
      log_data <= read_data[1];
    end
  end

  // Macros
  lsc_ram256x64 u_log0 (
    .clk   (clk),
    .en    (reading[0] | writing[0]),
    .we    (writing[0]),
    .addr  (writing[0] ? write_addr : read_addr),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  lsc_ram256x64 u_log1 (
    .clk   (clk),
    .en    (reading[1] | writing[1] | log_read),
    .we    (writing[1]),
    .addr  (writing[1] ? write_addr : (reading[1] ? read_addr : {done_parity, 1'b0, log_word})),
    .wdata (write_data),
    .rdata (read_data[1])
  );

endmodule
