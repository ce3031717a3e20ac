// Residual and prediction join, add and clip, and 4x4 block assembly.
module vps_recon
  import vps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [63:0]  rq_desc,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [79:0]  pred_data,

  input  logic [1:0]   slot_free,

  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_slot,
  output logic [8:0]   blk_index,
  output logic [15:0]  blk_mask,
  output logic [159:0] blk_data,
  output logic         blk_vpdu_end,
  output logic [1:0]   blk_vpdu_pos,
  output logic         blk_first,

  output logic         upd_valid,
  output logic [1:0]   upd_trees,
  output logic         upd_ctu,
  output logic [4:0]   upd_x4,
  output logic [4:0]   upd_y4,
  output logic [5:0]   upd_w4,
  output logic [5:0]   upd_h4,

  output logic         slot,
  output logic         idle
);

  localparam int FIFO_DEPTH = 4;

  // Record fields carried by every block
  typedef struct packed {
    logic       first;      // record opens its VPDU
    logic       last;       // record closes its VPDU
    logic       slot;
    logic [1:0] vpdu;
    logic [1:0] trees;
    logic       ctu;
    logic [4:0] x4;
    logic [4:0] y4;
    logic [5:0] w4;
    logic [5:0] h4;
  } record_info_t;

  // Block list entry
  typedef struct packed {
    logic [8:0]   index;
    logic [15:0]  mask;
    logic         record_first;  // first block of its record
    logic         record_last;   // last block of its record
    record_info_t info;
  } block_entry_t;

  // Lowest set bit
  function automatic logic [3:0] lowest_bit(input logic [15:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // Morton-ordered 4x4 mask
  function automatic logic [15:0] morton_mask(input logic [3:0] columns, input logic [3:0] rows);
    logic [15:0] mask;
    for (int m = 0; m < 16; m++) begin
      mask[m] = columns[{m[2], m[0]}] & rows[{m[3], m[1]}];
    end
    return mask;
  endfunction

  // Blocks between two block coordinates
  function automatic logic [15:0] block_range(input logic [3:0] first, input logic [3:0] last);
    logic [15:0] range;
    for (int j = 0; j < 16; j++) begin
      range[j] = (4'(j) >= first) && (4'(j) <= last);
    end
    return range;
  endfunction

  // Samples inside the rectangle
  function automatic logic [3:0] sample_range(input logic [3:0] block, input logic [5:0] first,
                                             input logic [5:0] last);
    logic [3:0] range;
    for (int c = 0; c < 4; c++) begin
      range[c] = ({block, 2'(c)} >= first) && ({block, 2'(c)} <= last);
    end
    return range;
  endfunction

  // RECORD STAGE

  logic         record_valid;
  logic [1:0]   record_comp;
  logic [5:0]   record_x;          // left luma column in the VPDU
  logic [5:0]   record_y;
  logic [5:0]   record_x_end;
  logic [5:0]   record_y_end;
  logic [1:0]   record_phase;      // 0 luma, 1 Cb, 2 Cr
  record_info_t record_info;
  desc_t        queue_desc;
  logic [6:0]   queue_x_end;
  logic [6:0]   queue_y_end;
  logic         record_load;
  logic         phase_first;
  logic         phase_last;
  logic         component_load;

  assign queue_desc = desc_t'(rq_desc);
  assign queue_x_end = queue_desc.x + 7'(queue_desc.w_m1);
  assign queue_y_end = queue_desc.y + 7'(queue_desc.h_m1);

  assign phase_first = (record_phase == 2'd0) || (record_phase == 2'd1 && !record_comp[0]);
  assign phase_last = (record_phase == 2'd2) || (record_phase == 2'd0 && !record_comp[1]);
  assign rq_ready = rst_n && (!record_valid || (component_load && phase_last));
  assign record_load = rq_valid && rq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_load) begin
      record_valid <= 1'b1;
    end else if (component_load && phase_last) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_comp <= queue_desc.comp;
      record_x <= queue_desc.x[5:0];
      record_y <= queue_desc.y[5:0];
      record_x_end <= queue_x_end[5:0];
      record_y_end <= queue_y_end[5:0];
      record_info.first <= queue_desc.first;
      record_info.last <= queue_desc.last;
      record_info.slot <= queue_desc.slot;
      record_info.vpdu <= queue_desc.vpdu;
      record_info.trees <= queue_desc.comp;
      record_info.ctu <= queue_desc.ctu;
      record_info.x4 <= queue_desc.x[6:2];
      record_info.y4 <= queue_desc.y[6:2];
      record_info.w4 <= 6'(queue_x_end[6:2] - queue_desc.x[6:2]) + 6'd1;
      record_info.h4 <= 6'(queue_y_end[6:2] - queue_desc.y[6:2]) + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_phase <= queue_desc.comp[0] ? 2'd0 : 2'd1;
    end else if (component_load) begin
      record_phase <= record_phase + 2'd1;
    end
  end

  // Rectangle of the current component in its own samples
  logic [5:0]  column_first;
  logic [5:0]  column_last;
  logic [5:0]  row_first;
  logic [5:0]  row_last;
  logic [15:0] phase_columns;
  logic [15:0] phase_rows;
  logic [3:0]  tile_columns;
  logic [3:0]  tile_rows;
  logic [15:0] phase_tiles;

  assign column_first = (record_phase == 2'd0) ? record_x : {1'b0, record_x[5:1]};
  assign column_last = (record_phase == 2'd0) ? record_x_end : {1'b0, record_x_end[5:1]};
  assign row_first = (record_phase == 2'd0) ? record_y : {1'b0, record_y[5:1]};
  assign row_last = (record_phase == 2'd0) ? record_y_end : {1'b0, record_y_end[5:1]};

  assign phase_columns = block_range(column_first[5:2], column_last[5:2]);
  assign phase_rows = block_range(row_first[5:2], row_last[5:2]);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_columns[t] = |phase_columns[4 * t +: 4];
      tile_rows[t] = |phase_rows[4 * t +: 4];
    end
  end

  assign phase_tiles = morton_mask(tile_columns, tile_rows);

  // COMPONENT STAGE

  // The block list is walked a tile of 4x4 blocks at a time. Tiles and the
  // blocks of a tile are both taken lowest Morton index first, so a block
  // outside the rectangle never costs a cycle.

  logic         component_valid;
  logic [2:0]   component_base;    // block index bits 8 to 6
  logic [5:0]   component_column_first;
  logic [5:0]   component_column_last;
  logic [5:0]   component_row_first;
  logic [5:0]   component_row_last;
  logic [15:0]  component_columns;
  logic [15:0]  component_rows;
  logic [15:0]  component_tiles;   // tiles not yet handed on
  logic         component_tile_last;
  logic         component_fresh;   // no tile handed on yet
  logic         component_first;   // first component of the record
  logic         component_last;
  record_info_t component_info;
  logic         component_ready;
  logic         tile_load;

  assign component_ready = !component_valid || (tile_load && component_tile_last);
  assign component_load = record_valid && component_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      component_valid <= 1'b0;
    end else if (component_load) begin
      component_valid <= 1'b1;
    end else if (tile_load && component_tile_last) begin
      component_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (component_load) begin
      component_base <= {record_phase != 2'd0, 1'b0, record_phase == 2'd2};
      component_column_first <= column_first;
      component_column_last <= column_last;
      component_row_first <= row_first;
      component_row_last <= row_last;
      component_columns <= phase_columns;
      component_rows <= phase_rows;
      component_first <= phase_first;
      component_last <= phase_last;
      component_info <= record_info;
    end
  end

  // Next tile of the component
  logic [3:0]  tile_pick;
  logic [1:0]  pick_x;
  logic [1:0]  pick_y;
  logic [3:0]  pick_columns;
  logic [3:0]  pick_rows;
  logic [15:0] pick_tiles_rest;

  assign tile_pick = lowest_bit(component_tiles);
  assign pick_x = {tile_pick[2], tile_pick[0]};
  assign pick_y = {tile_pick[3], tile_pick[1]};
  assign pick_columns = component_columns[4 * pick_x +: 4];
  assign pick_rows = component_rows[4 * pick_y +: 4];
  assign pick_tiles_rest = component_tiles & ~(16'd1 << tile_pick);

  always_ff @(posedge clk) begin
    if (component_load) begin
      component_tiles <= phase_tiles;
      component_tile_last <= (column_first[5:4] == column_last[5:4]) && (row_first[5:4] == row_last[5:4]);
      component_fresh <= 1'b1;
    end else if (tile_load) begin
      component_tiles <= pick_tiles_rest;
      component_tile_last <= ($countones(component_tiles) == 2);
      component_fresh <= 1'b0;
    end
  end

  // TILE STAGE

  logic              tile_valid;
  logic [2:0]        tile_base;
  logic [3:0]        tile_index;
  logic [15:0]       tile_blocks;        // blocks not yet handed on
  logic              tile_block_last;
  logic              tile_record_start;  // next block opens the record
  logic              tile_record_end;    // last tile of the record
  logic [3:0][3:0]   tile_column_samples;
  logic [3:0][3:0]   tile_row_samples;
  record_info_t      tile_info;
  logic              tile_ready;
  logic              block_push;
  logic              fifo_room;
  logic              slot_open;

  assign tile_ready = !tile_valid || (block_push && tile_block_last);
  assign tile_load = component_valid && tile_ready;
  assign block_push = tile_valid && fifo_room && slot_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else if (tile_load) begin
      tile_valid <= 1'b1;
    end else if (block_push && tile_block_last) begin
      tile_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_load) begin
      tile_base <= component_base;
      tile_index <= tile_pick;
      tile_record_end <= component_last && component_tile_last;
      tile_info <= component_info;
      for (int c = 0; c < 4; c++) begin
        tile_column_samples[c] <= sample_range({pick_x, 2'(c)}, component_column_first, component_column_last);
        tile_row_samples[c] <= sample_range({pick_y, 2'(c)}, component_row_first, component_row_last);
      end
    end
  end

  // Next block of the tile
  logic [3:0]   block_pick;
  logic [1:0]   block_x;
  logic [1:0]   block_y;
  block_entry_t block_entry;

  assign block_pick = lowest_bit(tile_blocks);
  assign block_x = {block_pick[2], block_pick[0]};
  assign block_y = {block_pick[3], block_pick[1]};

  always_ff @(posedge clk) begin
    if (tile_load) begin
      tile_blocks <= morton_mask(pick_columns, pick_rows);
      tile_block_last <= ($countones(pick_columns) == 1) && ($countones(pick_rows) == 1);
      tile_record_start <= component_first && component_fresh;
    end else if (block_push) begin
      tile_blocks <= tile_blocks & ~(16'd1 << block_pick);
      tile_block_last <= ($countones(tile_blocks) == 2);
      tile_record_start <= 1'b0;
    end
  end

  always_comb begin
    block_entry.index = {tile_base, 6'd0} | {1'b0, tile_index, block_pick};
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        block_entry.mask[4 * r + c] = tile_row_samples[block_y][r] & tile_column_samples[block_x][c];
      end
    end
    block_entry.record_first = tile_record_start;
    block_entry.record_last = tile_record_end && tile_block_last;
    block_entry.info = tile_info;
  end

  // A new VPDU enters the FIFO only once its slot is free. The ports take
  // beats only for blocks in the FIFO, so no pair of it is taken before.
  assign slot_open = !(block_entry.record_first && block_entry.info.first) || slot_free[block_entry.info.slot];

  // BLOCK FIFO

  block_entry_t [FIFO_DEPTH-1:0] fifo_entries;
  logic [1:0]                    fifo_write;
  logic [1:0]                    fifo_read;
  logic [2:0]                    fifo_count;
  logic                          fifo_pop;
  block_entry_t                  head;
  logic                          head_valid;

  assign fifo_room = (fifo_count != 3'(FIFO_DEPTH));
  assign head_valid = (fifo_count != 3'd0);
  assign head = fifo_entries[fifo_read];

  always_ff @(posedge clk) begin
    if (block_push) begin
      fifo_entries[fifo_write] <= block_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (block_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (block_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop && !block_push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // INPUT REGISTERS

  // The port ready is a flop, so each stream keeps a skid entry for the beat
  // that arrives in the cycle after the pipeline stops. A stream takes beats
  // only against credits, two for each block pushed into the FIFO.
  //
  // A ready that is low rises only together with the other one, as the
  // streams are joined. A ready that is high stays high while its own
  // stream has room, so the stream that is behind can always catch up.
  logic         res_main_valid;
  logic [127:0] res_main;
  logic         res_skid_valid;
  logic [127:0] res_skid;
  logic [3:0]   res_credit;
  logic         pred_main_valid;
  logic [79:0]  pred_main;
  logic         pred_skid_valid;
  logic [79:0]  pred_skid;
  logic [3:0]   pred_credit;
  logic         res_take;
  logic         pred_take;
  logic         pair_take;
  logic         res_main_free;
  logic         pred_main_free;
  logic         res_skid_next;
  logic         pred_skid_next;
  logic [3:0]   res_credit_next;
  logic [3:0]   pred_credit_next;
  logic         res_room;
  logic         pred_room;

  assign res_take = res_valid && res_ready;
  assign pred_take = pred_valid && pred_ready;
  assign res_main_free = !res_main_valid || pair_take;
  assign pred_main_free = !pred_main_valid || pair_take;
  assign res_skid_next = !res_main_free && (res_skid_valid || res_take);
  assign pred_skid_next = !pred_main_free && (pred_skid_valid || pred_take);
  assign res_credit_next = res_credit + (block_push ? 4'd2 : 4'd0) - (res_take ? 4'd1 : 4'd0);
  assign pred_credit_next = pred_credit + (block_push ? 4'd2 : 4'd0) - (pred_take ? 4'd1 : 4'd0);
  assign res_room = !res_skid_next && (res_credit_next != 4'd0);
  assign pred_room = !pred_skid_next && (pred_credit_next != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_main_valid <= 1'b0;
      res_skid_valid <= 1'b0;
      res_credit <= 4'd0;
      res_ready <= 1'b0;
    end else begin
      if (res_main_free) begin
        res_main_valid <= res_skid_valid || res_take;
      end
      res_skid_valid <= res_skid_next;
      res_credit <= res_credit_next;
      res_ready <= res_room && (res_ready || pred_room);
    end
  end

  always_ff @(posedge clk) begin
    if (res_main_free) begin
      res_main <= res_skid_valid ? res_skid : res_data;
    end
    if (!res_main_free && res_take) begin
      res_skid <= res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_main_valid <= 1'b0;
      pred_skid_valid <= 1'b0;
      pred_credit <= 4'd0;
      pred_ready <= 1'b0;
    end else begin
      if (pred_main_free) begin
        pred_main_valid <= pred_skid_valid || pred_take;
      end
      pred_skid_valid <= pred_skid_next;
      pred_credit <= pred_credit_next;
      pred_ready <= pred_room && (pred_ready || res_room);
    end
  end

  always_ff @(posedge clk) begin
    if (pred_main_free) begin
      pred_main <= pred_skid_valid ? pred_skid : pred_data;
    end
    if (!pred_main_free && pred_take) begin
      pred_skid <= pred_data;
    end
  end

  // JOIN

  logic         pair_beat;      // 0 for rows 0 and 1, 1 for rows 2 and 3
  logic         sum_valid;
  logic         sum_move;
  logic         sum_room;
  logic         assembly_full;
  logic         assembly_half;

  assign pair_take = res_main_valid && pred_main_valid && head_valid && sum_room;
  assign fifo_pop = pair_take && pair_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_beat <= 1'b0;
    end else if (pair_take) begin
      pair_beat <= !pair_beat;
    end
  end

  // ADD AND CLIP

  logic [7:0][9:0] lane_sum;
  logic [7:0][9:0] sum_samples;
  logic            sum_beat;
  block_entry_t    sum_entry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [16:0] total;
      total = 17'(signed'(res_main[16 * i +: 16])) + 17'({7'd0, pred_main[10 * i +: 10]});
      if (total < 0) begin
        lane_sum[i] = 10'd0;
      end else if (total > 17'sd1023) begin
        lane_sum[i] = 10'd1023;
      end else begin
        lane_sum[i] = total[9:0];
      end
    end
  end

  assign sum_move = sum_valid && (!assembly_full || blk_ready);
  assign sum_room = !sum_valid || sum_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (pair_take) begin
      sum_valid <= 1'b1;
    end else if (sum_move) begin
      sum_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      sum_samples <= lane_sum;
      sum_beat <= pair_beat;
      sum_entry <= head;
    end
  end

  // BLOCK ASSEMBLY

  logic blk_take;

  assign blk_take = blk_valid && blk_ready;
  assign blk_valid = assembly_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      assembly_half <= 1'b0;
    end else begin
      if (sum_move) begin
        assembly_full <= sum_beat;
        assembly_half <= !sum_beat;
      end else if (blk_take) begin
        assembly_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_move && !sum_beat) begin
      blk_data[79:0] <= sum_samples;
    end
    if (sum_move && sum_beat) begin
      blk_data[159:80] <= sum_samples;
      blk_slot <= sum_entry.info.slot;
      blk_index <= sum_entry.index;
      blk_mask <= sum_entry.mask;
      blk_vpdu_end <= sum_entry.record_last && sum_entry.info.last;
      blk_vpdu_pos <= sum_entry.info.vpdu;
      blk_first <= sum_entry.record_first && sum_entry.info.first;
    end
  end

  // UPDATE MESSAGE

  // The message leaves as the record's last block enters the assembly
  // register, from where the sample buffer forwards it to neighbor reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= sum_move && sum_beat && sum_entry.record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_move && sum_beat && sum_entry.record_last) begin
      upd_trees <= sum_entry.info.trees;
      upd_ctu <= sum_entry.info.ctu;
      upd_x4 <= sum_entry.info.x4;
      upd_y4 <= sum_entry.info.y4;
      upd_w4 <= sum_entry.info.w4;
      upd_h4 <= sum_entry.info.h4;
    end
  end

  // STATUS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else if (pair_take) begin
      slot <= head.info.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !record_valid && !component_valid && !tile_valid && !head_valid && !res_main_valid
              && !pred_main_valid && !sum_valid && !assembly_full && !assembly_half && !upd_valid;
    end
  end

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n && sum_move && sum_beat) begin
      assert (assembly_half)
        else $error("second beat without the first");
    end
  end

endmodule
