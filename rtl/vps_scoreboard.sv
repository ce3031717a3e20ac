// Availability maps, two-cycle neighbor lookup and in-order issue of records.
module vps_scoreboard
  import vps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_desc,

  output logic [1:0]  ctu_clear,

  output logic        issue,
  output logic [63:0] issue_desc,
  input  logic        txq_room,
  input  logic        prq_room,
  input  logic        rcq_room,

  input  logic        upd_valid,
  input  logic [1:0]  upd_trees,
  input  logic        upd_ctu,
  input  logic [4:0]  upd_x4,
  input  logic [4:0]  upd_y4,
  input  logic [5:0]  upd_w4,
  input  logic [5:0]  upd_h4,

  output logic        stall_cycle,
  output logic        idle
);

  localparam int COUNT_WIDTH = 11;   // one CTU, up to 1,280 records

  logic reset;

  assign reset = !rst_n;

  // INPUT DECODE
  desc_t      record;
  logic [6:0] record_right_sum;
  logic [6:0] record_bottom_sum;
  logic       record_wait_all;
  logic       record_intra;
  logic       record_cclm;
  logic       record_wait_previous;

  assign record = desc_t'(rec_desc);
  assign record_right_sum = record.x + 7'(record.w_m1);
  assign record_bottom_sum = record.y + 7'(record.h_m1);
  assign record_wait_all = (record.pred == PRED_IBC) || (record.part != 2'd0);
  assign record_intra = !record_wait_all && ((record.pred == PRED_INTRA) || record.ciip);
  assign record_cclm = record_intra && record.cclm && (record.comp == COMP_C);

  // A narrow tile puts the previous CTU above this one, and the maps do not
  // reach above the CTU, so a record reading that row waits for the whole
  // previous CTU.
  assign record_wait_previous = record_intra && record.above_prev && (record.y == 7'd0);

  // INPUT REGISTER
  logic        in_valid;
  logic        load;
  logic        input_enable;
  logic        input_clock;
  logic [51:0] in_fields;   // descriptor below seq
  desc_t       in_desc;
  logic [4:0]  in_x4;
  logic [4:0]  in_y4;
  logic [4:0]  in_right;
  logic [4:0]  in_bottom;
  logic        in_wait_all;
  logic        in_intra;
  logic        in_cclm;
  logic        in_wait_previous;
  logic [1:0]  in_trees;
  logic        in_parity;

  assign rec_ready = rst_n && (!in_valid || issue);
  assign load = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else if (rec_ready) begin
      in_valid <= rec_valid;
    end
  end

  assign input_enable = reset || load;

  vps_clock_gate input_gate (
    .clk     (clk),
    .enable  (input_enable),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (reset) begin
      in_fields <= '0;
      in_right <= '0;
      in_bottom <= '0;
      in_wait_all <= 1'b0;
      in_intra <= 1'b0;
      in_cclm <= 1'b0;
      in_wait_previous <= 1'b0;
    end else begin
      in_fields <= rec_desc[51:0];
      in_right <= record_right_sum[6:2];
      in_bottom <= record_bottom_sum[6:2];
      in_wait_all <= record_wait_all;
      in_intra <= record_intra;
      in_cclm <= record_cclm;
      in_wait_previous <= record_wait_previous;
    end
  end

  assign in_desc = desc_t'({12'd0, in_fields});
  assign in_x4 = in_desc.x[6:2];
  assign in_y4 = in_desc.y[6:2];
  assign in_trees = in_desc.comp;
  assign in_parity = in_desc.ctu;

  // MAPS
  // busy_row[tree][parity][y] holds the 32 positions of one row, tree 0
  // luma and tree 1 chroma.
  logic [31:0] busy_row [2][2][32];

  // LOOKUP STEP 1
  // Reads are masked to the record's extent and registered. The extent
  // ends are one subtraction from the registered right and bottom edges.
  logic        step;
  logic        step_one;
  logic [31:0] current_row [2][32];
  logic [31:0] other_column [2];
  logic [5:0]  read_right;
  logic [5:0]  read_bottom;
  logic [4:0]  above_index [2];
  logic [1:0]  above_on;
  logic [1:0]  left_on;
  logic [31:0] above_mask [2];
  logic [31:0] left_mask;
  logic [31:0] above_value [2];
  logic [31:0] left_column [2];
  logic [31:0] left_value [2];
  logic [4:0]  left_index;
  logic        left_outside;
  logic        nothing_outstanding;
  logic        previous_clear;
  logic [1:0][COUNT_WIDTH-1:0] outstanding;

  assign step_one = in_valid && !step;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int y = 0; y < 32; y++) begin
        current_row[t][y] = in_parity ? busy_row[t][1][y] : busy_row[t][0][y];
        other_column[t][y] = in_parity ? busy_row[t][0][y][31] : busy_row[t][1][y][31];
      end
    end
  end

  assign read_right = {in_right, 1'b1} - 6'(in_x4);
  assign read_bottom = {in_bottom, 1'b1} - 6'(in_y4);

  // A CCLM chroma record has no luma tree of its own, so the luma row
  // path reads its collocated bottom-right luma bit instead.
  assign above_index[0] = in_cclm ? in_bottom : in_y4 - 5'd1;
  assign above_index[1] = in_y4 - 5'd1;
  assign above_on[0] = in_cclm || (in_trees[0] && in_intra && (in_y4 != 5'd0));
  assign above_on[1] = in_trees[1] && in_intra && (in_y4 != 5'd0);
  assign left_on[0] = in_trees[0] && in_intra;
  assign left_on[1] = in_trees[1] && in_intra;

  assign left_outside = (in_x4 == 5'd0);
  assign left_index = in_x4 - 5'd1;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      above_mask[1][j] = (j + 1 >= int'(in_x4)) && (j <= int'(read_right));
      above_mask[0][j] = in_cclm ? (j == int'(in_right)) : above_mask[1][j];
      left_mask[j] = (j + 1 >= int'(in_y4)) && (j <= int'(read_bottom));
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      above_value[t] = current_row[t][above_index[t]] & above_mask[t] & {32{above_on[t]}};
      for (int y = 0; y < 32; y++) begin
        if (left_outside) begin
          left_column[t][y] = other_column[t][y];
        end else begin
          left_column[t][y] = current_row[t][y][left_index];
        end
      end
      left_value[t] = left_column[t] & left_mask & {32{left_on[t]}};
    end
  end

  assign nothing_outstanding = (outstanding[0] == '0) && (outstanding[1] == '0);
  assign previous_clear = in_parity ? (outstanding[0] == '0) : (outstanding[1] == '0);

  // LOOKUP REGISTERS
  logic        lookup_enable;
  logic        lookup_clock;
  logic [31:0] above_bits [2];
  logic [31:0] left_bits [2];
  logic        nothing_outstanding_bit;
  logic        previous_clear_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 1'b0;
    end else begin
      step <= step_one;
    end
  end

  assign lookup_enable = reset || step_one;

  vps_clock_gate lookup_gate (
    .clk     (clk),
    .enable  (lookup_enable),
    .scan_en (scan_en),
    .gclk    (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    if (reset) begin
      above_bits[0] <= '0;
      above_bits[1] <= '0;
      left_bits[0] <= '0;
      left_bits[1] <= '0;
      nothing_outstanding_bit <= 1'b0;
      previous_clear_bit <= 1'b0;
    end else begin
      above_bits[0] <= above_value[0];
      above_bits[1] <= above_value[1];
      left_bits[0] <= left_value[0];
      left_bits[1] <= left_value[1];
      nothing_outstanding_bit <= nothing_outstanding;
      previous_clear_bit <= previous_clear;
    end
  end

  // LOOKUP STEP 2
  logic busy;
  logic room;
  logic neighbor_wait;

  assign busy = (|above_bits[0]) || (|above_bits[1]) || (|left_bits[0]) || (|left_bits[1])
                || (in_wait_all && !nothing_outstanding_bit)
                || (in_wait_previous && !previous_clear_bit);
  assign room = txq_room && prq_room && rcq_room;
  assign issue = in_valid && step && !busy && room;

  // STALL COUNT
  // A record counts as held from a busy decision until the decision that
  // finds its neighbors free.
  always_ff @(posedge clk) begin
    if (reset || load) begin
      neighbor_wait <= 1'b0;
    end else if (in_valid && step) begin
      neighbor_wait <= busy;
    end
  end

  assign stall_cycle = in_valid && (step ? busy : neighbor_wait);

  // ISSUE
  logic [11:0] sequence_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_count <= '0;
    end else if (issue) begin
      sequence_count <= sequence_count + 12'd1;
    end
  end

  assign issue_desc = {sequence_count, in_desc[51:0]};

  // UPDATE REGISTER
  // The update from the crossing register is registered here with its
  // extent ends, and clears the map at the following edge.
  logic       clear_valid;
  logic       clear_enable;
  logic       clear_clock;
  logic [1:0] clear_trees;
  logic       clear_parity;
  logic [4:0] clear_x4;
  logic [4:0] clear_y4;
  logic [5:0] clear_right;
  logic [5:0] clear_bottom;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= upd_valid;
    end
  end

  assign clear_enable = reset || upd_valid;

  vps_clock_gate clear_gate (
    .clk     (clk),
    .enable  (clear_enable),
    .scan_en (scan_en),
    .gclk    (clear_clock)
  );

  always_ff @(posedge clear_clock) begin
    if (reset) begin
      clear_trees <= '0;
      clear_parity <= 1'b0;
      clear_x4 <= '0;
      clear_y4 <= '0;
      clear_right <= '0;
      clear_bottom <= '0;
    end else begin
      clear_trees <= upd_trees;
      clear_parity <= upd_ctu;
      clear_x4 <= upd_x4;
      clear_y4 <= upd_y4;
      clear_right <= 6'(upd_x4) + upd_w4 - 6'd1;
      clear_bottom <= 6'(upd_y4) + upd_h4 - 6'd1;
    end
  end

  // MAP WRITE
  // A row is clocked only when an issue sets or an update clears part of
  // it. Reset clears every row through the clear path, so the rows need no
  // reset of their own. Only ISP parts share positions, and they wait for
  // an empty scoreboard, so a set and a clear never meet on one position.
  logic [31:0] set_columns;
  logic [31:0] set_rows;
  logic [31:0] clear_columns;
  logic [31:0] clear_rows;
  logic [31:0] erase_columns;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      set_columns[j] = (j >= int'(in_x4)) && (j <= int'(in_right));
      set_rows[j] = (j >= int'(in_y4)) && (j <= int'(in_bottom));
      clear_columns[j] = (j >= int'(clear_x4)) && (j <= int'(clear_right));
      clear_rows[j] = (j >= int'(clear_y4)) && (j <= int'(clear_bottom));
    end
  end

  assign erase_columns = clear_columns | {32{reset}};

  for (genvar t = 0; t < 2; t++) begin : tree
    for (genvar p = 0; p < 2; p++) begin : parity
      logic set_map;
      logic clear_map;

      assign set_map = rst_n && issue && in_trees[t] && (in_parity == 1'(p));
      assign clear_map = clear_valid && clear_trees[t] && (clear_parity == 1'(p));

      for (genvar y = 0; y < 32; y++) begin : row
        logic        set_hit;
        logic        erase_hit;
        logic        row_enable;
        logic        row_clock;
        logic [31:0] value;
        logic [31:0] kept;

        assign set_hit = set_map && set_rows[y];
        assign erase_hit = reset || (clear_map && clear_rows[y]);
        assign row_enable = set_hit || erase_hit;

        vps_clock_gate gate (
          .clk     (clk),
          .enable  (row_enable),
          .scan_en (scan_en),
          .gclk    (row_clock)
        );

        assign kept = value & ~(erase_columns & {32{erase_hit}});

        always_ff @(posedge row_clock) begin
          value <= kept | (set_columns & {32{set_hit}});
        end

        assign busy_row[t][p][y] = value;

        // CHECKS
        assert property (@(posedge clk) disable iff (reset)
          !set_hit || ((kept & set_columns) == '0))
          else $error("scoreboard position set by two records");
      end
    end
  end

  // OUTSTANDING COUNTS
  for (genvar p = 0; p < 2; p++) begin : count
    logic increment;
    logic decrement;

    assign increment = issue && (in_parity == 1'(p));
    assign decrement = clear_valid && (clear_parity == 1'(p));

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[p] <= '0;
      end else if (increment && !decrement) begin
        outstanding[p] <= outstanding[p] + 1'b1;
      end else if (decrement && !increment) begin
        outstanding[p] <= outstanding[p] - 1'b1;
      end
    end

    assign ctu_clear[p] = (outstanding[p] == '0) && !(in_valid && (in_parity == 1'(p)));

    // CHECKS
    assert property (@(posedge clk) disable iff (reset)
      !(decrement && !increment && (outstanding[p] == '0)))
      else $error("scoreboard outstanding count underflow");
    assert property (@(posedge clk) disable iff (reset)
      !(increment && !decrement && (outstanding[p] == '1)))
      else $error("scoreboard outstanding count overflow");
  end

  assign idle = !in_valid && (outstanding[0] == '0) && (outstanding[1] == '0);

  // CHECKS
  assert property (@(posedge clk) disable iff (reset)
    !issue || room)
    else $error("scoreboard issued without queue room");
  assert property (@(posedge clk) disable iff (reset)
    !step || in_valid)
    else $error("scoreboard step 2 without a record");
  assert property (@(posedge clk) disable iff (reset)
    !issue || step)
    else $error("scoreboard issued outside step 2");

endmodule
