// Reconstructed samples of two VPDU slots in four macros.
module vps_sample_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic         blk_slot,
  input  logic [8:0]   blk_index,
  input  logic [15:0]  blk_mask,
  input  logic [159:0] blk_data,
  input  logic         blk_vpdu_end,
  input  logic [1:0]   blk_vpdu_pos,
  input  logic         blk_first,

  output logic [1:0]   slot_free,

  input  logic         nbr_req_valid,
  output logic         nbr_req_ready,
  input  logic [9:0]   nbr_req_addr,
  output logic         nbr_rsp_valid,
  output logic [159:0] nbr_rsp_data,

  output logic         lf_valid,
  input  logic         lf_ready,
  output logic [79:0]  lf_data,
  output logic [11:0]  lf_pos,
  output logic         lf_last,

  output logic         vpdu_done,
  output logic         idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FILTER_DEPTH = 8;
  localparam int COMBINE_DEPTH = 4;

  typedef enum logic [2:0] {
    ACCESS_MSB_WRITE,
    ACCESS_LSB_WRITE,
    ACCESS_MERGE_READ,      // MSB word of a partial block
    ACCESS_ALLOCATE_READ,   // LSB word of a new combining entry
    ACCESS_FILTER_MSB,
    ACCESS_FILTER_LSB
  } access_kind_t;

  typedef enum logic [1:0] {
    COMBINE_FREE,
    COMBINE_ALLOCATE,       // word read not yet queued
    COMBINE_READING,
    COMBINE_READY
  } combine_state_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILL,
    SLOT_DRAIN,             // last block in, writes still queued
    SLOT_STREAM
  } slot_state_t;

  // Accepted block
  typedef struct packed {
    logic         slot;
    logic [8:0]   index;
    logic [1:0]   macro;      // MSB word
    logic [7:0]   row;
    logic [15:0]  mask;
    logic [127:0] msb;
    logic [31:0]  lsb;
  } queue_entry_t;

  // BLOCK ADDRESSING

  function automatic logic [3:0] block_column(input logic [8:0] index);
    return index[8] ? {1'b0, index[4], index[2], index[0]} : {index[6], index[4], index[2], index[0]};
  endfunction

  function automatic logic [3:0] block_row(input logic [8:0] index);
    return index[8] ? {1'b0, index[5], index[3], index[1]} : {index[7], index[5], index[3], index[1]};
  endfunction

  function automatic logic [1:0] msb_macro(input logic [8:0] index);
    logic [3:0] column;
    logic [3:0] row;
    column = block_column(index);
    row = block_row(index);
    return column[1:0] + row[1:0];
  endfunction

  function automatic logic [7:0] msb_row(input logic slot, input logic [8:0] index);
    logic [3:0] column;
    logic [3:0] row;
    logic [6:0] offset;
    column = block_column(index);
    row = block_row(index);
    if (!index[8]) begin
      offset = {1'b0, row, column[3:2]};
    end else begin
      offset = {2'b10, index[6], row[2:0], column[2]};
    end
    return slot ? 8'(offset) + 8'd96 : 8'(offset);
  endfunction

  function automatic logic [1:0] lsb_macro(input logic [8:0] index);
    logic [3:0] column;
    logic [3:0] row;
    column = block_column(index);
    row = block_row(index);
    return column[2:1] + row[2:1];
  endfunction

  function automatic logic [7:0] lsb_row(input logic slot, input logic [8:0] index);
    logic [3:0] column;
    logic [3:0] row;
    logic [5:0] offset;
    column = block_column(index);
    row = block_row(index);
    if (!index[8]) begin
      offset = {2'b00, row[3:1], column[3]};
    end else begin
      offset = {3'b010, index[6], row[2:1]};
    end
    return {2'b11, slot ? offset + 6'd24 : offset};
  endfunction

  function automatic logic [127:0] upper_bits(input logic [159:0] samples);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[8 * i +: 8] = samples[10 * i + 2 +: 8];
    end
    return bits;
  endfunction

  function automatic logic [31:0] lower_bits(input logic [159:0] samples);
    logic [31:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[2 * i +: 2] = samples[10 * i +: 2];
    end
    return bits;
  endfunction

  // MACROS

  // Each macro has one queued access of the write side or the loop filter,
  // and a neighbor read that overrides it for one cycle. The queued access
  // stays until a cycle without a neighbor read.
  logic [3:0]         neighbor_select;
  logic [3:0][7:0]    neighbor_row;
  logic [3:0]         access_valid;
  access_kind_t [3:0] access_kind;
  logic [3:0]         access_slot;
  logic [3:0][8:0]    access_index;
  logic [3:0][2:0]    access_entry;
  logic [3:0][7:0]    access_row;
  logic [3:0][127:0]  access_data;
  logic [3:0]         access_free;
  logic [3:0]         access_executes;
  logic [3:0][127:0]  read_data;
  logic [3:0]         executed_valid;
  access_kind_t [3:0] executed_kind;
  logic [3:0][2:0]    executed_entry;

  for (genvar m = 0; m < 4; m++) begin : macro
    logic         enable;
    logic         write;
    logic [7:0]   address;

    assign enable = neighbor_select[m] || access_valid[m];
    assign write = !neighbor_select[m] && access_valid[m]
                   && (access_kind[m] == ACCESS_MSB_WRITE || access_kind[m] == ACCESS_LSB_WRITE);
    assign address = neighbor_select[m] ? neighbor_row[m] : access_row[m];

    vps_sram sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (access_data[m]),
      .rdata (read_data[m])
    );
  end

  assign access_executes = access_valid & ~neighbor_select;
  assign access_free = ~(access_valid & neighbor_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executed_valid <= 4'd0;
    end else begin
      executed_valid <= access_executes;
    end
  end

  always_ff @(posedge clk) begin
    executed_kind <= access_kind;
    executed_entry <= access_entry;
  end

  // WRITE QUEUE

  queue_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0]         queue_valid;
  logic [QUEUE_DEPTH-1:0]         queue_msb_pending;
  logic [QUEUE_DEPTH-1:0]         queue_lsb_pending;
  logic [1:0]                     queue_head;
  logic [1:0]                     queue_tail;
  logic [1:0]                     queue_msb_pointer;
  logic [1:0]                     queue_lsb_pointer;
  logic [2:0]                     queue_count;
  logic                           block_take;
  logic                           queue_release;
  logic                           msb_done;
  logic                           lsb_done;
  queue_entry_t                   incoming;

  assign blk_ready = rst_n && (queue_count != 3'(QUEUE_DEPTH));
  assign block_take = blk_valid && blk_ready;
  assign queue_release = queue_valid[queue_head] && !queue_msb_pending[queue_head] && !queue_lsb_pending[queue_head];

  assign incoming.slot = blk_slot;
  assign incoming.index = blk_index;
  assign incoming.macro = msb_macro(blk_index);
  assign incoming.row = msb_row(blk_slot, blk_index);
  assign incoming.mask = blk_mask;
  assign incoming.msb = upper_bits(blk_data);
  assign incoming.lsb = lower_bits(blk_data);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : queue_store
    logic         entry_clock;
    logic         entry_load;
    queue_entry_t entry;

    assign entry_load = block_take && (queue_tail == 2'(k));

    vps_clock_gate gate (
      .clk     (clk),
      .enable  (entry_load || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= incoming;
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_msb_pending <= '0;
      queue_lsb_pending <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_msb_pointer <= 2'd0;
      queue_lsb_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (block_take) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_msb_pending[queue_tail] <= 1'b1;
        queue_lsb_pending[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (msb_done) begin
        queue_msb_pending[queue_msb_pointer] <= 1'b0;
        queue_msb_pointer <= queue_msb_pointer + 2'd1;
      end
      if (lsb_done) begin
        queue_lsb_pending[queue_lsb_pointer] <= 1'b0;
        queue_lsb_pointer <= queue_lsb_pointer + 2'd1;
      end
      if (queue_release) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(block_take) - 3'(queue_release);
    end
  end

  // ACCESS ARBITRATION

  // Per macro the MSB writer goes first, then the combining entries, then
  // the loop-filter reader. Neighbor reads override all of them.
  logic               msb_request;
  logic [1:0]         msb_request_macro;
  access_kind_t       msb_request_kind;
  logic               msb_request_slot;
  logic [8:0]         msb_request_index;
  logic [7:0]         msb_request_row;
  logic [127:0]       msb_request_data;
  logic [2:0]         msb_request_entry;
  logic               msb_grant;
  logic [3:0]         msb_possible;     // macros that the MSB writer may ask for
  logic [COMBINE_DEPTH-1:0]         combine_request;
  logic [COMBINE_DEPTH-1:0][1:0]    combine_request_macro;
  access_kind_t [COMBINE_DEPTH-1:0] combine_request_kind;
  logic [COMBINE_DEPTH-1:0][7:0]    combine_request_row;
  logic [COMBINE_DEPTH-1:0]         combine_grant;
  logic [1:0]                       combine_pick;     // entry of the granted access
  logic [3:0]                       combine_taken;    // macros that the combining entries ask for
  logic               filter_request;
  logic [1:0]         filter_request_macro;
  access_kind_t       filter_request_kind;
  logic [2:0]         filter_request_entry;
  logic [8:0]         filter_request_index;
  logic [7:0]         filter_request_row;
  logic               filter_grant;

  assign msb_grant = msb_request && access_free[msb_request_macro];

  // One combining access a cycle, lowest entry first
  always_comb begin
    combine_grant = '0;
    combine_pick = 2'd0;
    combine_taken = 4'd0;
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      if (combine_request[e]) begin
        combine_taken[combine_request_macro[e]] = 1'b1;
      end
      if (combine_request[e] && access_free[combine_request_macro[e]]
          && !msb_possible[combine_request_macro[e]] && combine_grant == '0) begin
        combine_grant[e] = 1'b1;
        combine_pick = 2'(e);
      end
    end
  end

  assign filter_grant = filter_request && access_free[filter_request_macro]
                        && !msb_possible[filter_request_macro] && !combine_taken[filter_request_macro];

  logic [COMBINE_DEPTH-1:0]         combine_slot;
  logic [COMBINE_DEPTH-1:0][6:0]    combine_group;
  logic [COMBINE_DEPTH-1:0][127:0]  combine_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (msb_grant && msb_request_macro == 2'(m)) begin
          access_valid[m] <= 1'b1;
        end else if (|combine_grant && combine_request_macro[combine_pick] == 2'(m)) begin
          access_valid[m] <= 1'b1;
        end else if (filter_grant && filter_request_macro == 2'(m)) begin
          access_valid[m] <= 1'b1;
        end else if (access_executes[m]) begin
          access_valid[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (msb_grant && msb_request_macro == 2'(m)) begin
        access_kind[m] <= msb_request_kind;
        access_entry[m] <= msb_request_entry;
        access_slot[m] <= msb_request_slot;
        access_index[m] <= msb_request_index;
        access_row[m] <= msb_request_row;
        access_data[m] <= msb_request_data;
      end else if (|combine_grant && combine_request_macro[combine_pick] == 2'(m)) begin
        access_kind[m] <= combine_request_kind[combine_pick];
        access_slot[m] <= combine_slot[combine_pick];
        access_index[m] <= {combine_group[combine_pick], 2'd0};
        access_entry[m] <= {1'b0, combine_pick};
        access_row[m] <= combine_request_row[combine_pick];
        access_data[m] <= combine_data[combine_pick];
      end else if (filter_grant && filter_request_macro == 2'(m)) begin
        access_kind[m] <= filter_request_kind;
        access_entry[m] <= filter_request_entry;
        access_index[m] <= filter_request_index;
        access_row[m] <= filter_request_row;
      end
    end
  end

  // MSB WRITER

  // A partial block waits in one of two merge registers for its MSB word.
  // A later block of the same index waits until that merge is written, so
  // it reads the merged word. Blocks of other indices pass.
  logic [1:0]         merge_valid;
  logic [1:0]         merge_ready;    // word read and merged
  logic [1:0]         merge_slot;
  logic [1:0][8:0]    merge_index;
  logic [1:0][15:0]   merge_mask;
  logic [1:0][127:0]  merge_data;
  logic [1:0][1:0]    merge_macro;
  logic [1:0][7:0]    merge_row;
  logic               merge_older;    // merge register loaded first
  logic [1:0]         merge_return;
  logic [1:0][127:0]  merge_result;
  logic [1:0]         merge_ready_now;
  logic               merge_write;
  logic               merge_pick;     // merge register written this cycle
  logic               merge_free;     // a merge register is free
  logic               merge_free_entry;
  logic               merge_blocks;   // the queue head has the index of a merge
  logic               msb_from_queue;
  logic               msb_full;
  queue_entry_t       msb_entry;
  logic               msb_entry_valid;

  assign msb_entry = queue[queue_msb_pointer];
  assign msb_entry_valid = queue_msb_pending[queue_msb_pointer];
  assign msb_full = msb_entry.mask == 16'hFFFF;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      merge_return[e] = merge_valid[e] && !merge_ready[e] && executed_valid[merge_macro[e]]
                        && executed_kind[merge_macro[e]] == ACCESS_MERGE_READ
                        && executed_entry[merge_macro[e]] == 3'(e);
      merge_ready_now[e] = merge_valid[e] && (merge_ready[e] || merge_return[e]);
      for (int i = 0; i < 16; i++) begin
        merge_result[e][8 * i +: 8] = merge_mask[e][i] ? merge_data[e][8 * i +: 8]
                                                        : read_data[merge_macro[e]][8 * i +: 8];
      end
    end
  end

  assign merge_write = |merge_ready_now;

  // The combining entries and the reader avoid these macros without waiting
  // for the merge checks.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      msb_possible[m] = msb_entry_valid && msb_entry.macro == 2'(m);
      for (int e = 0; e < 2; e++) begin
        if (merge_ready_now[e] && merge_macro[e] == 2'(m)) begin
          msb_possible[m] = 1'b1;
        end
      end
    end
  end

  assign merge_pick = (merge_ready_now == 2'b11) ? merge_older : merge_ready_now[1];
  assign merge_free = merge_valid != 2'b11;
  assign merge_free_entry = merge_valid[0];
  assign merge_blocks = (merge_valid[0] && merge_slot[0] == msb_entry.slot && merge_index[0] == msb_entry.index)
                        || (merge_valid[1] && merge_slot[1] == msb_entry.slot && merge_index[1] == msb_entry.index);
  assign msb_from_queue = !merge_write && msb_entry_valid && !merge_blocks && (msb_full || merge_free);

  always_comb begin
    if (merge_write) begin
      msb_request = 1'b1;
      msb_request_macro = merge_macro[merge_pick];
      msb_request_kind = ACCESS_MSB_WRITE;
      msb_request_entry = 3'd0;
      msb_request_slot = merge_slot[merge_pick];
      msb_request_index = merge_index[merge_pick];
      msb_request_row = merge_row[merge_pick];
      msb_request_data = merge_ready[merge_pick] ? merge_data[merge_pick] : merge_result[merge_pick];
    end else begin
      msb_request = msb_from_queue;
      msb_request_macro = msb_entry.macro;
      msb_request_kind = msb_full ? ACCESS_MSB_WRITE : ACCESS_MERGE_READ;
      msb_request_entry = {2'b00, merge_free_entry};
      msb_request_slot = msb_entry.slot;
      msb_request_index = msb_entry.index;
      msb_request_row = msb_entry.row;
      msb_request_data = msb_entry.msb;
    end
  end

  assign msb_done = msb_grant && !merge_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 2'b00;
      merge_older <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (msb_grant && merge_write && merge_pick == 1'(e)) begin
          merge_valid[e] <= 1'b0;
        end else if (msb_done && !msb_full && merge_free_entry == 1'(e)) begin
          merge_valid[e] <= 1'b1;
        end
      end
      if (msb_done && !msb_full) begin
        merge_older <= merge_valid[!merge_free_entry] ? !merge_free_entry : merge_free_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (msb_done && !msb_full && merge_free_entry == 1'(e)) begin
        merge_ready[e] <= 1'b0;
        merge_slot[e] <= msb_entry.slot;
        merge_index[e] <= msb_entry.index;
        merge_mask[e] <= msb_entry.mask;
        merge_data[e] <= msb_entry.msb;
        merge_macro[e] <= msb_entry.macro;
        merge_row[e] <= msb_entry.row;
      end else if (merge_return[e] && !(msb_grant && merge_write && merge_pick == 1'(e))) begin
        merge_ready[e] <= 1'b1;
        merge_mask[e] <= 16'hFFFF;
        merge_data[e] <= merge_result[e];
      end
    end
  end

  // WRITE COMBINING

  combine_state_t [COMBINE_DEPTH-1:0] combine_state;
  logic [COMBINE_DEPTH-1:0][1:0]      combine_macro;
  logic [COMBINE_DEPTH-1:0][7:0]      combine_row;
  logic [COMBINE_DEPTH-1:0][63:0]     combine_mask;
  logic [COMBINE_DEPTH-1:0][3:0]      combine_lanes;
  logic [COMBINE_DEPTH-1:0]           combine_evict;
  logic [COMBINE_DEPTH-1:0][1:0]      combine_age;     // allocations since this one
  logic [COMBINE_DEPTH-1:0]           combine_oldest;
  queue_entry_t                       lsb_entry;
  logic                               lsb_entry_valid;
  logic [COMBINE_DEPTH-1:0]           lsb_match;
  logic                               lsb_wait;
  logic [COMBINE_DEPTH-1:0]           lsb_target;
  logic [COMBINE_DEPTH-1:0]           lsb_allocate;
  logic                               lsb_free;
  logic [1:0]                         lsb_lane;
  logic [COMBINE_DEPTH-1:0]           combine_return;
  logic                               combine_reading;
  logic [127:0]                       combine_word;
  logic [1:0]                         slot_flush;
  logic [1:0]                         lsb_pending_slot;

  assign lsb_entry = queue[queue_lsb_pointer];
  assign lsb_entry_valid = queue_lsb_pending[queue_lsb_pointer];
  assign lsb_lane = lsb_entry.index[1:0];

  always_comb begin
    lsb_free = 1'b0;
    lsb_allocate = '0;
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      lsb_match[e] = combine_state[e] != COMBINE_FREE && combine_slot[e] == lsb_entry.slot
                     && combine_group[e] == lsb_entry.index[8:2];
      if (combine_state[e] == COMBINE_FREE && !lsb_free) begin
        lsb_allocate[e] = 1'b1;
        lsb_free = 1'b1;
      end
    end
  end

  assign lsb_done = lsb_entry_valid && (|lsb_match || lsb_free);
  assign lsb_wait = lsb_entry_valid && !(|lsb_match) && !lsb_free;   // one more group than entries
  assign lsb_target = !lsb_done ? '0 : (|lsb_match) ? lsb_match : lsb_allocate;

  // Oldest entry makes room
  always_comb begin
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      combine_oldest[e] = combine_state[e] != COMBINE_FREE;
      for (int f = 0; f < COMBINE_DEPTH; f++) begin
        if (f != e && combine_state[f] != COMBINE_FREE && combine_age[f] > combine_age[e]) begin
          combine_oldest[e] = 1'b0;
        end
      end
    end
  end

  // An entry is written out once it holds all four lanes, when a further
  // group needs it, or when its VPDU ends. A lane that joins it in the cycle
  // of its write keeps it, and it is written again later.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      lsb_pending_slot[s] = 1'b0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue_lsb_pending[k] && queue[k].slot == 1'(s)) begin
          lsb_pending_slot[s] = 1'b1;
        end
      end
    end
  end

  slot_state_t [1:0] slot_state;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_flush[s] = slot_state[s] == SLOT_DRAIN && !lsb_pending_slot[s];
    end
  end

  // One word read at a time, so the words return through one path.
  always_comb begin
    combine_reading = 1'b0;
    combine_word = read_data[0];
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      if (combine_state[e] == COMBINE_READING) begin
        combine_reading = 1'b1;
        combine_word = read_data[combine_macro[e]];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      combine_return[e] = combine_state[e] == COMBINE_READING
                          && executed_valid[combine_macro[e]]
                          && executed_kind[combine_macro[e]] == ACCESS_ALLOCATE_READ
                          && executed_entry[combine_macro[e]] == 3'(e);
      combine_request_macro[e] = combine_macro[e];
      combine_request_row[e] = combine_row[e];
      combine_request_kind[e] = (combine_state[e] == COMBINE_ALLOCATE) ? ACCESS_ALLOCATE_READ : ACCESS_LSB_WRITE;
      combine_request[e] = (combine_state[e] == COMBINE_ALLOCATE && !combine_reading)
                           || (combine_state[e] == COMBINE_READY
                               && (combine_lanes[e] == 4'hF || combine_evict[e] || slot_flush[combine_slot[e]]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_state <= {COMBINE_DEPTH{COMBINE_FREE}};
      combine_evict <= '0;
    end else begin
      for (int e = 0; e < COMBINE_DEPTH; e++) begin
        if (lsb_target[e] && combine_state[e] == COMBINE_FREE) begin
          combine_state[e] <= COMBINE_ALLOCATE;
          combine_evict[e] <= 1'b0;
        end else if (combine_grant[e] && combine_state[e] == COMBINE_ALLOCATE) begin
          combine_state[e] <= COMBINE_READING;
        end else if (combine_grant[e] && !lsb_target[e]) begin
          combine_state[e] <= COMBINE_FREE;
        end else if (combine_return[e]) begin
          combine_state[e] <= COMBINE_READY;
        end
        if (lsb_wait && combine_oldest[e]) begin
          combine_evict[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      if (lsb_target[e] && combine_state[e] == COMBINE_FREE) begin
        combine_age[e] <= 2'd0;
      end else if (|(lsb_target & lsb_allocate) && !lsb_match[e] && combine_age[e] != 2'd3) begin
        combine_age[e] <= combine_age[e] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      if (lsb_target[e] && combine_state[e] == COMBINE_FREE) begin
        combine_slot[e] <= lsb_entry.slot;
        combine_group[e] <= lsb_entry.index[8:2];
        combine_macro[e] <= lsb_macro(lsb_entry.index);
        combine_row[e] <= lsb_row(lsb_entry.slot, lsb_entry.index);
        combine_lanes[e] <= 4'd1 << lsb_lane;
        combine_mask[e] <= 64'(lsb_entry.mask) << (16 * lsb_lane);
        // Lane by lane, so every part-select has a constant offset
        for (int l = 0; l < 4; l++) begin
          if (lsb_lane == 2'(l)) begin
            combine_data[e][32 * l +: 32] <= lsb_entry.lsb;
          end
        end
      end else begin
        if (lsb_target[e]) begin
          combine_lanes[e][lsb_lane] <= 1'b1;
          combine_mask[e] <= combine_mask[e] | (64'(lsb_entry.mask) << (16 * lsb_lane));
        end
        for (int j = 0; j < 64; j++) begin
          if (lsb_target[e] && lsb_lane == 2'(j / 16) && lsb_entry.mask[j % 16]) begin
            combine_data[e][2 * j +: 2] <= lsb_entry.lsb[2 * (j % 16) +: 2];
          end else if (combine_return[e] && !combine_mask[e][j]) begin
            combine_data[e][2 * j +: 2] <= combine_word[2 * j +: 2];
          end
        end
      end
    end
  end

  // SLOTS

  logic [1:0]       slot_pending;
  logic [1:0][1:0]  slot_position;
  logic             final_beat;
  logic             output_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_pending[s] = 1'b0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue_valid[k] && queue[k].slot == 1'(s)) begin
          slot_pending[s] = 1'b1;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (merge_valid[e] && merge_slot[e] == 1'(s)) begin
          slot_pending[s] = 1'b1;
        end
      end
      for (int e = 0; e < COMBINE_DEPTH; e++) begin
        if (combine_state[e] != COMBINE_FREE && combine_slot[e] == 1'(s)) begin
          slot_pending[s] = 1'b1;
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (access_valid[m] && access_slot[m] == 1'(s) && access_kind[m] != ACCESS_FILTER_MSB
            && access_kind[m] != ACCESS_FILTER_LSB) begin
          slot_pending[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (block_take && blk_slot == 1'(s)) begin
              slot_state[s] <= blk_vpdu_end ? SLOT_DRAIN : SLOT_FILL;
            end
          end
          SLOT_FILL: begin
            if (block_take && blk_slot == 1'(s) && blk_vpdu_end) begin
              slot_state[s] <= SLOT_DRAIN;
            end
          end
          SLOT_DRAIN: begin
            if (!slot_pending[s]) begin
              slot_state[s] <= SLOT_STREAM;
            end
          end
          default: begin
            if (final_beat && output_slot == 1'(s)) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_take && blk_first) begin
      slot_position[blk_slot] <= blk_vpdu_pos;
    end
  end

  assign slot_free[0] = slot_state[0] == SLOT_FREE;
  assign slot_free[1] = slot_state[1] == SLOT_FREE;

  // NEIGHBOR REQUEST

  // The request is decoded straight from the port into the macro select
  // registers, so the first read is at the macro one cycle after the
  // transfer and the response register three cycles after it.
  logic         request_take;
  logic         request_slot;
  logic [8:0]   request_index;
  logic [1:0]   request_msb_macro;
  logic [1:0]   request_lsb_macro;
  logic [7:0]   request_msb_row;
  logic [7:0]   request_lsb_row;
  logic         request_kept;
  logic         request_lsb_read;
  logic         request_same;
  logic         kept_valid;
  logic         kept_slot;
  logic [6:0]   kept_group;
  logic [127:0] kept_data;

  assign request_take = nbr_req_valid && nbr_req_ready;
  assign request_slot = nbr_req_addr[9];
  assign request_index = nbr_req_addr[8:0];
  assign request_msb_macro = msb_macro(request_index);
  assign request_lsb_macro = lsb_macro(request_index);
  assign request_msb_row = msb_row(request_slot, request_index);
  assign request_lsb_row = lsb_row(request_slot, request_index);
  assign request_kept = kept_valid && kept_slot == request_slot && kept_group == request_index[8:2];
  assign request_lsb_read = !request_kept;
  assign request_same = request_lsb_read && request_msb_macro == request_lsb_macro;

  logic         first_valid;
  logic         first_slot;
  logic [8:0]   first_index;
  logic [1:0]   first_msb_macro;
  logic [1:0]   first_lsb_macro;
  logic [7:0]   first_lsb_row;
  logic         first_lsb_read;
  logic         first_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_req_ready <= 1'b0;
      first_valid <= 1'b0;
      neighbor_select <= 4'd0;
    end else begin
      nbr_req_ready <= !(request_take && request_same);
      first_valid <= request_take;
      for (int m = 0; m < 4; m++) begin
        neighbor_select[m] <= (request_take && (request_msb_macro == 2'(m)
                                                || (request_lsb_read && request_lsb_macro == 2'(m))))
                              || (first_valid && first_same && first_lsb_macro == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (request_take) begin
        neighbor_row[m] <= (request_msb_macro == 2'(m)) ? request_msb_row : request_lsb_row;
      end else begin
        neighbor_row[m] <= first_lsb_row;
      end
    end
    first_slot <= request_slot;
    first_index <= request_index;
    first_msb_macro <= request_msb_macro;
    first_lsb_macro <= request_lsb_macro;
    first_lsb_row <= request_lsb_row;
    first_lsb_read <= request_lsb_read;
    first_same <= request_same;
  end

  // FORWARDING

  // Words that wait for their macro write are taken youngest first: the
  // assembly register, the write queue, the merge register or combining
  // entries, then the queued macro access. Blocks not yet combined give
  // only the requested block's own lane. Their other lanes may be missing
  // from the kept LSB word, which is harmless because combining them drops
  // that word.
  logic [127:0] forward_msb;
  logic [15:0]  forward_msb_mask;
  logic [127:0] forward_lsb;
  logic [63:0]  forward_lsb_mask;
  logic [31:0]  forward_lane;       // the block's own lane from blocks not yet combined
  logic [15:0]  forward_lane_mask;
  logic [127:0] block_msb;
  logic [31:0]  block_lsb;

  assign block_msb = upper_bits(blk_data);
  assign block_lsb = lower_bits(blk_data);

  // Queue entries matching the request, and their relative age
  logic [QUEUE_DEPTH-1:0]                  queue_msb_match;
  logic [QUEUE_DEPTH-1:0]                  queue_lane_match;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] queue_younger;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_msb_match[k] = queue_msb_pending[k] && queue[k].slot == first_slot && queue[k].index == first_index;
      queue_lane_match[k] = queue_lsb_pending[k] && queue[k].slot == first_slot && queue[k].index == first_index;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        queue_younger[j][k] = 2'(j - queue_head) > 2'(k - queue_head);
      end
    end
  end

  always_comb begin
    forward_msb = '0;
    forward_msb_mask = '0;
    forward_lsb = '0;
    forward_lsb_mask = '0;
    forward_lane = '0;
    forward_lane_mask = '0;

    // queued accesses
    for (int m = 0; m < 4; m++) begin
      if (access_valid[m] && access_slot[m] == first_slot) begin
        if (access_kind[m] == ACCESS_MSB_WRITE && access_index[m] == first_index) begin
          forward_msb = access_data[m];
          forward_msb_mask = 16'hFFFF;
        end
        if (access_kind[m] == ACCESS_LSB_WRITE && access_index[m][8:2] == first_index[8:2]) begin
          forward_lsb = access_data[m];
          forward_lsb_mask = '1;
        end
      end
    end

    // merge registers, older first
    for (int age = 0; age < 2; age++) begin
      logic e;
      e = (age == 0) ? merge_older : !merge_older;
      if (merge_valid[e] && merge_slot[e] == first_slot && merge_index[e] == first_index) begin
        for (int i = 0; i < 16; i++) begin
          if (merge_mask[e][i]) begin
            forward_msb[8 * i +: 8] = merge_data[e][8 * i +: 8];
            forward_msb_mask[i] = 1'b1;
          end
        end
      end
    end

    // combining entries
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      if (combine_state[e] != COMBINE_FREE && combine_slot[e] == first_slot
          && combine_group[e] == first_index[8:2]) begin
        for (int j = 0; j < 64; j++) begin
          if (combine_mask[e][j] || combine_state[e] == COMBINE_READY) begin
            forward_lsb[2 * j +: 2] = combine_data[e][2 * j +: 2];
            forward_lsb_mask[j] = 1'b1;
          end
        end
      end
    end

    // write queue, the youngest matching entry for each sample
    for (int i = 0; i < 16; i++) begin
      logic [7:0] queue_msb;
      logic [1:0] queue_lane;
      logic       queue_msb_hit;
      logic       queue_lane_hit;
      queue_msb = 8'd0;
      queue_lane = 2'd0;
      queue_msb_hit = 1'b0;
      queue_lane_hit = 1'b0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        logic msb_youngest;
        logic lane_youngest;
        msb_youngest = queue_msb_match[k] && queue[k].mask[i];
        lane_youngest = queue_lane_match[k] && queue[k].mask[i];
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
          if (j != k && queue_younger[j][k] && queue[j].mask[i]) begin
            msb_youngest = msb_youngest && !queue_msb_match[j];
            lane_youngest = lane_youngest && !queue_lane_match[j];
          end
        end
        queue_msb = queue_msb | ({8{msb_youngest}} & queue[k].msb[8 * i +: 8]);
        queue_lane = queue_lane | ({2{lane_youngest}} & queue[k].lsb[2 * i +: 2]);
        queue_msb_hit = queue_msb_hit || msb_youngest;
        queue_lane_hit = queue_lane_hit || lane_youngest;
      end
      if (queue_msb_hit) begin
        forward_msb[8 * i +: 8] = queue_msb;
        forward_msb_mask[i] = 1'b1;
      end
      if (queue_lane_hit) begin
        forward_lane[2 * i +: 2] = queue_lane;
        forward_lane_mask[i] = 1'b1;
      end
    end

    // assembly register
    if (blk_valid && blk_slot == first_slot) begin
      if (blk_index == first_index) begin
        for (int i = 0; i < 16; i++) begin
          if (blk_mask[i]) begin
            forward_msb[8 * i +: 8] = block_msb[8 * i +: 8];
            forward_msb_mask[i] = 1'b1;
          end
        end
      end
      if (blk_index == first_index) begin
        for (int i = 0; i < 16; i++) begin
          if (blk_mask[i]) begin
            forward_lane[2 * i +: 2] = block_lsb[2 * i +: 2];
            forward_lane_mask[i] = 1'b1;
          end
        end
      end
    end
  end

  // NEIGHBOR RESPONSE

  logic         second_valid;
  logic [1:0]   second_lane_index;
  logic [1:0]   second_msb_macro;
  logic [1:0]   second_lsb_macro;
  logic         second_lsb_read;
  logic         second_same;
  logic [127:0] second_msb;
  logic [15:0]  second_msb_mask;
  logic [127:0] second_lsb;
  logic [63:0]  second_lsb_mask;
  logic [31:0]  second_lane;
  logic [15:0]  second_lane_mask;
  logic         third_valid;
  logic [1:0]   third_lane_index;
  logic [1:0]   third_lsb_macro;
  logic         third_lsb_read;
  logic         third_same;
  logic [127:0] third_msb;
  logic [127:0] third_lsb_read_data;
  logic [127:0] third_lsb;
  logic [63:0]  third_lsb_mask;
  logic [31:0]  third_lane;
  logic [15:0]  third_lane_mask;
  logic [31:0]  response_lane;
  logic [127:0] lsb_source;
  logic [127:0] lsb_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      nbr_rsp_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
      third_valid <= second_valid;
      nbr_rsp_valid <= third_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_lane_index <= first_index[1:0];
    second_msb_macro <= first_msb_macro;
    second_lsb_macro <= first_lsb_macro;
    second_lsb_read <= first_lsb_read;
    second_same <= first_same;
    second_msb <= forward_msb;
    second_msb_mask <= forward_msb_mask;
    second_lsb <= forward_lsb;
    second_lsb_mask <= forward_lsb_mask;
    second_lane <= forward_lane;
    second_lane_mask <= forward_lane_mask;
  end

  always_ff @(posedge clk) begin
    third_lane_index <= second_lane_index;
    third_lsb_macro <= second_lsb_macro;
    third_lsb_read <= second_lsb_read;
    third_same <= second_same;
    third_lsb_read_data <= read_data[second_lsb_macro];
    third_lsb <= second_lsb;
    third_lsb_mask <= second_lsb_mask;
    third_lane <= second_lane;
    third_lane_mask <= second_lane_mask;
    for (int i = 0; i < 16; i++) begin
      third_msb[8 * i +: 8] <= second_msb_mask[i] ? second_msb[8 * i +: 8] : read_data[second_msb_macro][8 * i +: 8];
    end
  end

  // A kept word is read in the response cycle, after any fill that an
  // earlier request still had in flight.
  always_comb begin
    if (!third_lsb_read) begin
      lsb_source = kept_data;
    end else if (third_same) begin
      lsb_source = read_data[third_lsb_macro];
    end else begin
      lsb_source = third_lsb_read_data;
    end
    for (int j = 0; j < 64; j++) begin
      lsb_word[2 * j +: 2] = third_lsb_mask[j] ? third_lsb[2 * j +: 2] : lsb_source[2 * j +: 2];
    end
    for (int i = 0; i < 16; i++) begin
      response_lane[2 * i +: 2] = third_lane_mask[i] ? third_lane[2 * i +: 2] : lsb_word[32 * third_lane_index + 2 * i +: 2];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      nbr_rsp_data[10 * i +: 10] <= {third_msb[8 * i +: 8], response_lane[2 * i +: 2]};
    end
  end

  // KEPT LSB WORD

  // The word is claimed when a request reads it and filled with the merged
  // word three cycles later. Any change of the group in the combining
  // entries drops it, so a later request never finds it older than the
  // macro.
  logic [COMBINE_DEPTH-1:0] combine_change;

  always_comb begin
    for (int e = 0; e < COMBINE_DEPTH; e++) begin
      combine_change[e] = (combine_grant[e] && combine_state[e] == COMBINE_READY) || combine_return[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else if (request_take && request_lsb_read) begin
      kept_valid <= 1'b1;
      kept_slot <= request_slot;
      kept_group <= request_index[8:2];
    end else begin
      if (lsb_done && lsb_entry.slot == kept_slot && lsb_entry.index[8:2] == kept_group) begin
        kept_valid <= 1'b0;
      end
      for (int e = 0; e < COMBINE_DEPTH; e++) begin
        if (combine_change[e] && combine_slot[e] == kept_slot && combine_group[e] == kept_group) begin
          kept_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (third_valid && third_lsb_read) begin
      kept_data <= lsb_word;
    end
  end

  // LOOP-FILTER READER

  // The reader works on one group at a time: its LSB word and the MSB words
  // of its four blocks, in any order that finds a free macro. Block k of a
  // group lands in buffer entry k of the group's parity half, and the LSB
  // word in the entry of the group's parity, so a read that loses its macro
  // holds back no other read.
  logic         reader_active;
  logic         reader_slot;
  logic [6:0]   reader_group;
  logic [4:0]   reader_issued;    // LSB word, then blocks 0 to 3
  logic [4:0]   reader_ready;
  logic [4:0]   reader_candidate;
  logic [4:0]   reader_pick;
  logic [4:0]   reader_first;     // first two candidates, in case the first macro is taken
  logic [4:0]   reader_second;
  logic [1:0]   reader_first_macro;
  logic [4:0][1:0] reader_macro;
  logic [4:0][7:0] reader_row;
  logic [3:0]   macro_taken;
  logic         reader_pending;   // a read waits in its macro
  logic [1:0]   reader_pending_macro;
  logic         reader_clear;
  logic [7:0]   filter_busy;
  logic [7:0]   filter_filled;
  logic [1:0]   filter_lsb_busy;  // by group parity
  logic [1:0]   filter_lsb_filled;
  logic         filter_pop;
  logic [8:0]   output_block;
  logic         output_beat;
  logic         output_next_slot;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_taken[m] = msb_possible[m] || combine_taken[m];
    end
  end

  // Macros and rows of the group's five reads, and of the group after it
  logic [4:0][1:0] next_macro;
  logic [4:0][7:0] next_row;
  logic [6:0]      next_group;
  logic            next_first;     // the next group registers hold group 0
  logic            reader_start;
  logic            reader_advance;

  assign reader_start = !reader_active && next_first && slot_state[reader_slot] == SLOT_STREAM;
  assign reader_advance = reader_active && filter_grant && (reader_issued | reader_pick) == 5'b11111;
  assign next_group = reader_active ? reader_group + 7'd1 : 7'd0;

  always_ff @(posedge clk) begin
    next_first <= !reader_active;
    next_macro[0] <= lsb_macro({next_group, 2'd0});
    next_row[0] <= lsb_row(reader_slot, {next_group, 2'd0});
    for (int k = 0; k < 4; k++) begin
      next_macro[k + 1] <= msb_macro({next_group, 2'(k)});
      next_row[k + 1] <= msb_row(reader_slot, {next_group, 2'(k)});
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start || reader_advance) begin
      reader_macro <= next_macro;
      reader_row <= next_row;
    end
  end

  always_comb begin
    reader_ready[0] = !filter_lsb_busy[reader_group[0]];
    for (int k = 0; k < 4; k++) begin
      reader_ready[k + 1] = !filter_busy[{reader_group[0], 2'(k)}];
    end
    for (int c = 0; c < 5; c++) begin
      reader_candidate[c] = reader_active && reader_clear && !reader_issued[c] && reader_ready[c]
                            && access_free[reader_macro[c]];
    end
    reader_first = reader_candidate & ~(reader_candidate - 5'd1);
    reader_second = (reader_candidate & ~reader_first) & ~((reader_candidate & ~reader_first) - 5'd1);
    reader_first_macro = 2'd0;
    for (int c = 0; c < 5; c++) begin
      if (reader_first[c]) begin
        reader_first_macro = reader_macro[c];
      end
    end
    reader_pick = (|reader_first && macro_taken[reader_first_macro]) ? reader_second : reader_first;
  end

  always_comb begin
    filter_request_kind = ACCESS_FILTER_MSB;
    filter_request_entry = 3'd0;
    filter_request_index = {reader_group, 2'd0};
    filter_request_macro = reader_macro[0];
    filter_request_row = reader_row[0];
    if (reader_pick[0]) begin
      filter_request_kind = ACCESS_FILTER_LSB;
      filter_request_entry = {2'b00, reader_group[0]};
    end
    for (int k = 0; k < 4; k++) begin
      if (reader_pick[k + 1]) begin
        filter_request_entry = {reader_group[0], 2'(k)};
        filter_request_index = {reader_group, 2'(k)};
        filter_request_macro = reader_macro[k + 1];
        filter_request_row = reader_row[k + 1];
      end
    end
    filter_request = |reader_pick && !macro_taken[filter_request_macro];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_slot <= 1'b0;
      reader_group <= 7'd0;
      reader_issued <= 5'd0;
    end else if (reader_start) begin
      reader_active <= 1'b1;
      reader_group <= 7'd0;
      reader_issued <= 5'd0;
    end else if (reader_active && filter_grant) begin
      if (reader_advance) begin
        reader_issued <= 5'd0;
        reader_group <= reader_group + 7'd1;
        if (reader_group == 7'd95) begin
          reader_active <= 1'b0;
          reader_slot <= !reader_slot;
        end
      end else begin
        reader_issued <= reader_issued | reader_pick;
      end
    end
  end

  // One read at a time waits for its macro, so reads return one a cycle.
  assign reader_clear = !reader_pending || access_executes[reader_pending_macro];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_pending <= 1'b0;
    end else if (filter_grant) begin
      reader_pending <= 1'b1;
    end else if (reader_clear) begin
      reader_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_grant) begin
      reader_pending_macro <= filter_request_macro;
    end
  end

  // Stream buffer
  logic [1:0][127:0]              filter_lsb;
  logic [FILTER_DEPTH-1:0][127:0] filter_msb;
  logic [3:0]                     filter_return;
  logic [3:0]                     filter_lsb_return;

  logic         return_msb;
  logic         return_lsb;
  logic [2:0]   return_entry;
  logic [127:0] return_data;

  always_comb begin
    return_msb = 1'b0;
    return_lsb = 1'b0;
    return_entry = executed_entry[0];
    return_data = read_data[0];
    for (int m = 0; m < 4; m++) begin
      filter_return[m] = executed_valid[m] && executed_kind[m] == ACCESS_FILTER_MSB;
      filter_lsb_return[m] = executed_valid[m] && executed_kind[m] == ACCESS_FILTER_LSB;
      if (filter_return[m] || filter_lsb_return[m]) begin
        return_msb = filter_return[m];
        return_lsb = filter_lsb_return[m];
        return_entry = executed_entry[m];
        return_data = read_data[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_lsb) begin
      filter_lsb[return_entry[0]] <= return_data;
    end
  end

  for (genvar k = 0; k < FILTER_DEPTH; k++) begin : filter_store
    logic         entry_clock;
    logic         entry_load;
    logic [127:0] entry;

    assign entry_load = return_msb && return_entry == 3'(k);

    vps_clock_gate gate (
      .clk     (clk),
      .enable  (entry_load || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= return_data;
    end

    assign filter_msb[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_busy <= 8'd0;
      filter_filled <= 8'd0;
      filter_lsb_busy <= 2'b00;
      filter_lsb_filled <= 2'b00;
    end else begin
      for (int k = 0; k < FILTER_DEPTH; k++) begin
        if (filter_grant && reader_pick[k % 4 + 1] && reader_group[0] == 1'(k / 4)) begin
          filter_busy[k] <= 1'b1;
          filter_filled[k] <= 1'b0;
        end else if (filter_pop && output_block[2:0] == 3'(k)) begin
          filter_busy[k] <= 1'b0;
          filter_filled[k] <= 1'b0;
        end
        if (return_msb && return_entry == 3'(k)) begin
          filter_filled[k] <= 1'b1;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (filter_grant && reader_pick[0] && reader_group[0] == 1'(p)) begin
          filter_lsb_busy[p] <= 1'b1;
          filter_lsb_filled[p] <= 1'b0;
        end else if (filter_pop && output_block[2] == 1'(p) && output_block[1:0] == 2'd3) begin
          filter_lsb_busy[p] <= 1'b0;
          filter_lsb_filled[p] <= 1'b0;
        end
        if (return_lsb && return_entry[0] == 1'(p)) begin
          filter_lsb_filled[p] <= 1'b1;
        end
      end
    end
  end

  // Stream output
  logic         output_load;
  logic [127:0] head_msb;
  logic [127:0] head_lsb;
  logic [79:0]  head_beat;

  assign head_msb = filter_msb[output_block[2:0]];
  assign head_lsb = filter_lsb[output_block[2]];
  assign output_load = filter_filled[output_block[2:0]] && filter_lsb_filled[output_block[2]]
                       && (!lf_valid || lf_ready);
  assign filter_pop = output_load && output_beat;
  assign final_beat = lf_valid && lf_ready && lf_last;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      head_beat[10 * j +: 10] = {head_msb[64 * output_beat + 8 * j +: 8],
                                 head_lsb[32 * output_block[1:0] + 16 * output_beat + 2 * j +: 2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_valid <= 1'b0;
      output_block <= 9'd0;
      output_beat <= 1'b0;
      output_next_slot <= 1'b0;
      vpdu_done <= 1'b0;
    end else begin
      if (output_load) begin
        lf_valid <= 1'b1;
        output_beat <= !output_beat;
        if (output_beat) begin
          output_block <= (output_block == 9'd383) ? 9'd0 : output_block + 9'd1;
          if (output_block == 9'd383) begin
            output_next_slot <= !output_next_slot;
          end
        end
      end else if (lf_ready) begin
        lf_valid <= 1'b0;
      end
      vpdu_done <= final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      lf_data <= head_beat;
      lf_pos <= {slot_position[output_next_slot], output_block, output_beat};
      lf_last <= output_beat && output_block == 9'd383;
      output_slot <= output_next_slot;
    end
  end

  // STATUS

  // A slot that is still filling leaves the buffer idle, and so do combining
  // entries that wait for the rest of their group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= slot_state[0] != SLOT_DRAIN && slot_state[0] != SLOT_STREAM
              && slot_state[1] != SLOT_DRAIN && slot_state[1] != SLOT_STREAM
              && queue_count == 3'd0 && merge_valid == 2'b00 && access_valid == 4'd0 && !reader_active
              && filter_busy == 8'd0 && !lf_valid && !first_valid && !second_valid && !third_valid
              && !nbr_rsp_valid;
    end
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(block_take && blk_first && slot_state[blk_slot] != SLOT_FREE))
        else $error("VPDU opened in a busy slot");
      assert (!(block_take && !blk_first && slot_state[blk_slot] != SLOT_FILL))
        else $error("block for a slot that is not filling");
    end
  end

endmodule
