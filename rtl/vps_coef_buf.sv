// Coefficient ping-pong of two banks of three macros.
module vps_coef_buf #(
  parameter int COPY_DEPTH = 32   // taken transform descriptors not yet read
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ps_valid,
  output logic         ps_ready,
  input  logic         ps_we,
  input  logic [9:0]   ps_addr,
  input  logic [127:0] ps_data,
  input  logic         ps_last,
  input  logic         ps_vpdu,

  input  logic         txd_take,
  input  logic [63:0]  txd_desc,

  output logic         txc_valid,
  input  logic         txc_ready,
  output logic [127:0] txc_data,
  output logic         txc_last,

  output logic         err_coef,
  output logic         parser_bank,
  output logic         idle
);

  localparam int COPY_POINTER = $clog2(COPY_DEPTH);
  localparam int OUTPUT_DEPTH = 4;
  localparam int FLAG_GROUPS = 12;  // clock gates of 64 coded-word flags

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILL,
    BANK_CLOSED
  } bank_state_t;

  // Descriptor copy
  typedef struct packed {
    logic [9:0] count;
    logic       first;
    logic       last;
    logic       bank;
  } copy_t;

  // Word in flight
  typedef struct packed {
    logic       read;      // from a macro, else zero
    logic       bank;
    logic [1:0] pair;
    logic [7:0] row;
    logic       last;
    logic       vpdu_end;
  } word_t;

  // BANKS

  bank_state_t [1:0] bank_state;
  logic [1:0][9:0]   bank_ended;    // end beats taken in the current use
  logic              parser_take;
  logic              parser_write;
  logic [1:0]        parser_pair;
  logic [1:0]        bank_release;
  logic              read_yield;    // a read lost its macro to the parser last cycle

  assign ps_ready = rst_n && bank_state[parser_bank] != BANK_CLOSED && !read_yield;
  assign parser_take = ps_valid && ps_ready;
  assign parser_write = parser_take && ps_we && ps_addr < 10'd768;
  assign parser_pair = ps_addr[9:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parser_bank <= 1'b0;
      bank_state <= {BANK_FREE, BANK_FREE};
      bank_ended <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_release[b]) begin
          bank_state[b] <= BANK_FREE;
          bank_ended[b] <= 10'd0;
        end else if (parser_take && parser_bank == 1'(b)) begin
          if (ps_last && ps_vpdu) begin
            bank_state[b] <= BANK_CLOSED;
          end else begin
            bank_state[b] <= BANK_FILL;
          end
          if (ps_last) begin
            bank_ended[b] <= bank_ended[b] + 10'd1;
          end
        end
      end
      if (parser_take && ps_last && ps_vpdu) begin
        parser_bank <= !parser_bank;
      end
    end
  end

  // CODED-WORD FLAGS

  logic [1:0][767:0] flags;

  for (genvar b = 0; b < 2; b++) begin : flag_bank
    for (genvar g = 0; g < FLAG_GROUPS; g++) begin : flag_group
      logic        group_clock;
      logic        group_write;
      logic [63:0] group_flags;

      assign group_write = parser_write && parser_bank == 1'(b) && ps_addr[9:6] == 4'(g);

      vps_clock_gate gate (
        .clk     (clk),
        .enable  (group_write || bank_release[b] || !rst_n),
        .scan_en (scan_en),
        .gclk    (group_clock)
      );

      always_ff @(posedge group_clock) begin
        if (!rst_n || bank_release[b]) begin
          group_flags <= '0;
        end else begin
          group_flags[ps_addr[5:0]] <= 1'b1;
        end
      end

      assign flags[b][64 * g +: 64] = group_flags;
    end
  end

  // MACROS

  // Pair k holds macro k of both banks. Its write register serves the
  // parser and its read register the transform side.
  logic [2:0]        write_valid;
  logic [2:0]        write_bank;
  logic [2:0][7:0]   write_row;
  logic [2:0][127:0] write_data;
  logic [2:0]        read_valid;
  logic [2:0]        read_bank;
  logic [2:0][7:0]   read_row;
  logic [1:0][2:0][127:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 3'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        write_valid[k] <= parser_write && parser_pair == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (parser_write && parser_pair == 2'(k)) begin
        write_bank[k] <= parser_bank;
        write_row[k] <= ps_addr[7:0];
        write_data[k] <= ps_data;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar k = 0; k < 3; k++) begin : pair
      logic       write;
      logic       read;
      logic [7:0] address;

      assign write = write_valid[k] && write_bank[k] == 1'(b);
      assign read = read_valid[k] && read_bank[k] == 1'(b);
      assign address = write ? write_row[k] : read_row[k];

      vps_sram sram (
        .clk   (clk),
        .ce    (write || read),
        .we    (write),
        .addr  (address),
        .wdata (write_data[k]),
        .rdata (read_data[b][k])
      );
    end
  end

  // DESCRIPTOR COPIES

  // A copy is never refused: every taken descriptor that is not yet read
  // belongs to a record that the reconstruction queue or vps_recon holds.
  logic        copy_valid;
  logic [12:0] copy_area;       // luma samples of the record
  logic [1:0]  copy_comp;
  logic        copy_first;
  logic        copy_last;
  logic        copy_bank;
  copy_t       copy_entry;
  copy_t [COPY_DEPTH-1:0] copies;
  logic [COPY_POINTER-1:0] copy_write;
  logic [COPY_POINTER-1:0] copy_read;
  logic [COPY_POINTER:0]   copy_count;
  logic        copy_pop;
  copy_t       copy_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= txd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (txd_take) begin
      copy_area <= 13'({1'b0, txd_desc[21:16]} + 7'd1) * 13'({1'b0, txd_desc[27:22]} + 7'd1);
      copy_comp <= txd_desc[1:0];
      copy_first <= txd_desc[48];
      copy_last <= txd_desc[49];
      copy_bank <= txd_desc[47];
    end
  end

  // Words of the record
  assign copy_entry.count = (copy_comp[0] ? copy_area[12:3] : 10'd0) + (copy_comp[1] ? {1'b0, copy_area[12:4]} : 10'd0);
  assign copy_entry.first = copy_first;
  assign copy_entry.last = copy_last;
  assign copy_entry.bank = copy_bank;

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      copies[copy_write] <= copy_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_write <= '0;
      copy_read <= '0;
      copy_count <= '0;
    end else begin
      if (copy_valid) begin
        copy_write <= (copy_write == COPY_POINTER'(COPY_DEPTH - 1)) ? '0 : copy_write + 1'b1;
      end
      if (copy_pop) begin
        copy_read <= (copy_read == COPY_POINTER'(COPY_DEPTH - 1)) ? '0 : copy_read + 1'b1;
      end
      copy_count <= copy_count + (COPY_POINTER + 1)'(copy_valid) - (COPY_POINTER + 1)'(copy_pop);
    end
  end

  assign copy_head = copies[copy_read];

  // READ SEQUENCER

  logic        record_valid;
  logic        record_bank;
  logic        record_last;
  logic        record_missing;  // closed without this record, read as zero
  logic [9:0]  record_word;
  logic [9:0]  record_end;      // last word
  logic [9:0]  vpdu_words;      // words of the reader's VPDU so far
  logic [9:0]  vpdu_records;    // records of the reader's VPDU so far
  logic        record_load;
  logic        record_done;
  logic        record_open;     // its end beat is in, or it is missing
  logic        record_missing_now;
  logic        word_issue;
  logic        release_pending;
  logic        release_bank;
  logic [9:0]  release_records;
  logic        release_sent;    // the VPDU's last word has left the buffer
  logic        word_valid;
  word_t       word;
  logic        word_advance;

  // The next record loads as the last word of the current one issues, so
  // records follow each other without a gap.
  assign record_done = word_issue && record_word == record_end;
  assign record_load = (!record_valid || record_done) && copy_count != '0
                       && !(release_pending && copy_head.bank == release_bank);
  assign copy_pop = record_load;
  assign record_missing_now = bank_state[record_bank] == BANK_CLOSED && bank_ended[record_bank] <= vpdu_records;
  assign record_open = record_missing || bank_ended[record_bank] > vpdu_records || record_missing_now;
  assign word_issue = record_valid && record_open && (!word_valid || word_advance)
                      && !(release_pending && record_last && record_word == record_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_missing <= 1'b0;
      vpdu_words <= 10'd0;
      vpdu_records <= 10'd0;
    end else begin
      if (record_load) begin
        record_valid <= 1'b1;
      end else if (record_done) begin
        record_valid <= 1'b0;
      end

      if (record_load) begin
        record_missing <= 1'b0;
      end else if (word_issue && record_missing_now) begin
        record_missing <= 1'b1;
      end

      if (record_load && copy_head.first) begin
        vpdu_words <= copy_head.count;
        vpdu_records <= 10'd0;
      end else begin
        if (record_load) begin
          vpdu_words <= vpdu_words + copy_head.count;
        end
        if (record_done) begin
          vpdu_records <= vpdu_records + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_bank <= copy_head.bank;
      record_last <= copy_head.last;
      record_word <= copy_head.first ? 10'd0 : vpdu_words;
      record_end <= (copy_head.first ? 10'd0 : vpdu_words) + copy_head.count - 10'd1;
    end else if (word_issue) begin
      record_word <= record_word + 10'd1;
    end
  end

  // Flag lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_issue) begin
      word_valid <= 1'b1;
    end else if (word_advance) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_issue) begin
      word.read <= !record_missing && !record_missing_now && record_word < 10'd768 && flags[record_bank][record_word];
      word.bank <= record_bank;
      word.pair <= record_word[9:8];
      word.row <= record_word[7:0];
      word.last <= record_word == record_end;
      word.vpdu_end <= record_word == record_end && record_last;
    end
  end

  // Macro read
  // A parser write to the same macro goes first, and the read waits.
  word_t      fetch_word;
  logic       fetch_valid;
  word_t      return_word;
  logic       return_valid;
  logic       word_conflict;
  logic [2:0] output_count;
  logic       output_room;

  assign word_conflict = word.read && parser_write && parser_pair == word.pair && parser_bank == word.bank;

  // The parser skips a cycle after each write that held a read back, so a
  // read of the parser's own bank is never held back for long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_yield <= 1'b0;
    end else begin
      read_yield <= word_valid && word_conflict;
    end
  end
  assign output_room = (3'(fetch_valid) + 3'(return_valid) + output_count) < 3'(OUTPUT_DEPTH);
  assign word_advance = word_valid && !word_conflict && output_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      fetch_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        read_valid[k] <= word_advance && word.read && word.pair == 2'(k);
      end
      fetch_valid <= word_advance;
      return_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (word_advance && word.pair == 2'(k)) begin
        read_bank[k] <= word.bank;
        read_row[k] <= word.row;
      end
    end
    fetch_word <= word;
    return_word <= fetch_word;
  end

  // OUTPUT BUFFER

  logic [OUTPUT_DEPTH-1:0][129:0] output_entries;   // data, last, VPDU end
  logic [1:0]   output_write;
  logic [1:0]   output_read;
  logic [127:0] return_data;
  logic         output_pop;
  logic         output_vpdu_end;

  assign return_data = return_word.read ? read_data[return_word.bank][return_word.pair] : 128'd0;

  always_ff @(posedge clk) begin
    if (return_valid) begin
      output_entries[output_write] <= {return_data, return_word.last, return_word.vpdu_end};
    end
  end

  assign txc_valid = output_count != 3'd0;
  assign {txc_data, txc_last, output_vpdu_end} = output_entries[output_read];
  assign output_pop = txc_valid && txc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write <= 2'd0;
      output_read <= 2'd0;
      output_count <= 3'd0;
    end else begin
      if (return_valid) begin
        output_write <= output_write + 2'd1;
      end
      if (output_pop) begin
        output_read <= output_read + 2'd1;
      end
      output_count <= output_count + 3'(return_valid) - 3'(output_pop);
    end
  end

  // BANK RETURN

  // The bank goes back to the parser once its VPDU's last word is sent and
  // the parser has closed it. A bank closed with more records than the
  // transform side read is an error. The last word of the next VPDU waits
  // while a return is pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_sent <= 1'b0;
    end else if (record_done && record_last) begin
      release_pending <= 1'b1;
      release_sent <= 1'b0;
    end else begin
      if (output_pop && output_vpdu_end) begin
        release_sent <= 1'b1;
      end
      if (|bank_release) begin
        release_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_done && record_last) begin
      release_bank <= record_bank;
      release_records <= vpdu_records + 10'd1;
    end
  end

  always_comb begin
    bank_release = 2'b00;
    if (release_pending && release_sent && bank_state[release_bank] == BANK_CLOSED) begin
      bank_release[release_bank] = 1'b1;
    end
  end

  // ERRORS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_coef <= 1'b0;
    end else begin
      err_coef <= (word_issue && record_missing_now && !record_missing)
                  || (|bank_release && bank_ended[release_bank] > release_records);
    end
  end

  // STATUS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= copy_count == '0 && !copy_valid && !record_valid && !word_valid && !fetch_valid
              && !return_valid && output_count == 3'd0 && !release_pending
              && bank_state[0] == BANK_FREE && bank_state[1] == BANK_FREE;
    end
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(copy_valid && copy_count == (COPY_POINTER + 1)'(COPY_DEPTH)))
        else $error("descriptor copy buffer overflow");
    end
  end

endmodule
