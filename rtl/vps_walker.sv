// Coding-tree walker that turns syntax words into records.
module vps_walker
  import vps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        syn_valid,
  output logic        syn_ready,
  input  logic [63:0] syn_data,

  input  logic        enable,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_desc,

  input  logic [1:0]  ctu_clear,
  output logic        err_syntax,
  output logic        idle
);

  localparam int STACK_DEPTH = 9;  // entries below the parent register
  localparam logic [2:0] KIND_DUAL = 3'd5;  // implicit split of a dual-tree CTU

  typedef struct packed {
    logic [6:0] x;
    logic [6:0] y;
    logic [2:0] log_width;
    logic [2:0] log_height;
    logic [1:0] tree;
    logic       multi;  // below a binary or ternary split
  } node_t;

  typedef struct packed {
    node_t      node;
    logic [2:0] kind;
    logic [2:0] index;
  } parent_t;

  logic reset;

  assign reset = !rst_n;

  // TREE STATE
  logic                        ctu_open;
  logic                        ctu_parity;
  logic                        dual;
  logic                        above_prev;  // the CTU above or above right is the previous one
  logic                        node_valid;
  node_t                       node;
  logic                        parent_valid;
  parent_t                     parent;
  parent_t                     stack [STACK_DEPTH];
  logic [3:0]                  stack_count;

  // RECORD PIPELINE STATE
  logic                        unit_valid;
  node_t                       unit_node;
  logic [1:0]                  unit_pred;
  logic [6:0]                  unit_luma_mode;
  logic [6:0]                  unit_chroma_mode;
  logic                        unit_ciip;
  logic [1:0]                  unit_isp;
  logic                        unit_cclm;
  logic                        unit_cclm_split;
  logic                        unit_two_parts;
  logic [1:0]                  unit_piece;
  logic [2:0]                  unit_step;

  logic                        geometry_valid;
  logic [1:0]                  geometry_comp;
  logic [6:0]                  geometry_x;
  logic [6:0]                  geometry_y;
  logic [2:0]                  geometry_log_width;
  logic [2:0]                  geometry_log_height;
  logic [1:0]                  geometry_pred;
  logic [6:0]                  geometry_mode;
  logic                        geometry_ciip;
  logic [1:0]                  geometry_isp;
  logic [1:0]                  geometry_part;
  logic                        geometry_cclm;

  logic                        vpdu_open;
  logic                        slot;
  logic                        records_empty;

  assign records_empty = !unit_valid && !geometry_valid && !rec_valid;

  // WORD DECODE
  logic [3:0] word_type;
  logic       word_ctu;
  logic       word_split;
  logic       word_cu;
  logic       word_unknown;
  logic [2:0] split_code;
  logic       word_ctu_dual;
  logic       word_ctu_above_prev;
  logic [1:0] word_pred;
  logic [6:0] word_luma_mode;
  logic [6:0] word_chroma_mode;
  logic       word_ciip;
  logic [1:0] word_isp;

  assign word_type = syn_data[63:60];
  assign word_ctu = (word_type == SYN_CTU);
  assign word_split = (word_type == SYN_SPLIT);
  assign word_cu = (word_type == SYN_CU);
  assign word_unknown = !word_ctu && !word_split && !word_cu;

  assign word_ctu_dual = syn_data[0];
  assign word_ctu_above_prev = syn_data[1];
  assign split_code = syn_data[2:0];
  assign word_pred = syn_data[1:0];
  assign word_luma_mode = syn_data[8:2];
  assign word_chroma_mode = syn_data[15:9];
  assign word_ciip = syn_data[16];
  assign word_isp = syn_data[18:17];

  // SPLIT RULES
  // The first child is also the smallest one, so its sizes decide the
  // size rules for every split kind.
  logic [2:0] width_step;
  logic [2:0] height_step;
  logic [2:0] child_log_width;
  logic [2:0] child_log_height;
  logic [3:0] child_log_area;
  logic       split_ternary;
  logic       split_bad;

  always_comb begin
    width_step = 3'd0;
    height_step = 3'd0;
    case (split_code)
      SPLIT_QT: begin
        width_step = 3'd1;
        height_step = 3'd1;
      end
      SPLIT_BT_H: begin
        height_step = 3'd1;
      end
      SPLIT_BT_V: begin
        width_step = 3'd1;
      end
      SPLIT_TT_H: begin
        height_step = 3'd2;
      end
      SPLIT_TT_V: begin
        width_step = 3'd2;
      end
      default: begin
      end
    endcase
  end

  assign child_log_width = node.log_width - width_step;
  assign child_log_height = node.log_height - height_step;
  assign child_log_area = {1'b0, child_log_width} + {1'b0, child_log_height};
  assign split_ternary = (split_code == SPLIT_TT_H) || (split_code == SPLIT_TT_V);

  always_comb begin
    split_bad = 1'b0;

    // codes and nesting
    if (split_code > SPLIT_TT_V) begin
      split_bad = 1'b1;
    end
    if ((split_code == SPLIT_QT) && node.multi) begin
      split_bad = 1'b1;
    end

    // VPDU rules
    if (split_ternary && ((node.log_width == 3'd7) || (node.log_height == 3'd7))) begin
      split_bad = 1'b1;
    end
    if ((split_code == SPLIT_BT_H) && (node.log_width == 3'd7) && (node.log_height != 3'd7)) begin
      split_bad = 1'b1;
    end
    if ((split_code == SPLIT_BT_V) && (node.log_height == 3'd7) && (node.log_width != 3'd7)) begin
      split_bad = 1'b1;
    end

    // smallest blocks
    if ((child_log_width < 3'd2) || (child_log_height < 3'd2)) begin
      split_bad = 1'b1;
    end
    if ((node.tree == COMP_YC) && (child_log_area < 4'd5)) begin
      split_bad = 1'b1;
    end
    if ((node.tree == COMP_C) && ((child_log_width < 3'd3) || (child_log_height < 3'd3))) begin
      split_bad = 1'b1;
    end
  end

  // CODING UNIT RULES
  logic isp_requested;
  logic unit_bad;
  logic unit_small;
  logic unit_large;

  assign isp_requested = (word_isp == ISP_HOR) || (word_isp == ISP_VER);
  assign unit_small = (node.log_width == 3'd2) && (node.log_height == 3'd2);
  assign unit_large = (node.log_width == 3'd7) || (node.log_height == 3'd7);
  assign unit_bad = (word_pred == 2'd3)
                    || (word_isp == 2'd3)
                    || (isp_requested && ((word_pred != PRED_INTRA) || unit_small || unit_large));

  // WORD HANDSHAKE
  // A CTU word waits until every record before it has left the walker and
  // the parity that it opens is clear, so that no record of the CTU two
  // before it is still outstanding.
  logic type_ready;
  logic take;
  logic reject;
  logic open_ctu;
  logic push;
  logic unit_load;
  logic advance;

  always_comb begin
    if (word_ctu) begin
      type_ready = ctu_open ? node_valid : (records_empty && ctu_clear[!ctu_parity]);
    end else if (word_split) begin
      type_ready = !ctu_open || node_valid;
    end else if (word_cu) begin
      type_ready = !ctu_open || (node_valid && !unit_valid);
    end else begin
      type_ready = 1'b1;
    end
  end

  assign syn_ready = rst_n && enable && type_ready;
  assign take = syn_valid && syn_ready;

  assign reject = take && (word_unknown
                           || (word_ctu && ctu_open)
                           || (!word_ctu && !ctu_open)
                           || (word_split && split_bad)
                           || (word_cu && unit_bad));
  assign open_ctu = take && word_ctu && !ctu_open;
  assign push = take && word_split && ctu_open && !split_bad;
  assign unit_load = take && word_cu && ctu_open && !unit_bad;
  assign advance = ctu_open && !node_valid;

  // FIRST CHILD
  node_t first_child;

  always_comb begin
    first_child = node;
    first_child.log_width = child_log_width;
    first_child.log_height = child_log_height;
    first_child.multi = node.multi || (split_code != SPLIT_QT);
  end

  // NEXT SIBLING
  logic [2:0] next_index;
  logic [2:0] last_index;
  logic [6:0] half_width;
  logic [6:0] half_height;
  logic [6:0] quarter_width;
  logic [6:0] quarter_height;
  logic [6:0] offset_x;
  logic [6:0] offset_y;
  node_t      sibling;

  assign next_index = parent.index + 3'd1;
  assign half_width = 7'd1 << (parent.node.log_width - 3'd1);
  assign half_height = 7'd1 << (parent.node.log_height - 3'd1);
  assign quarter_width = 7'd1 << (parent.node.log_width - 3'd2);
  assign quarter_height = 7'd1 << (parent.node.log_height - 3'd2);

  always_comb begin
    case (parent.kind)
      SPLIT_QT: begin
        last_index = 3'd3;
      end
      SPLIT_TT_H, SPLIT_TT_V: begin
        last_index = 3'd2;
      end
      KIND_DUAL: begin
        last_index = 3'd7;
      end
      default: begin
        last_index = 3'd1;
      end
    endcase
  end

  always_comb begin
    offset_x = 7'd0;
    offset_y = 7'd0;
    sibling = parent.node;
    sibling.multi = parent.node.multi || (parent.kind != SPLIT_QT);

    case (parent.kind)
      SPLIT_QT: begin
        offset_x = next_index[0] ? half_width : 7'd0;
        offset_y = next_index[1] ? half_height : 7'd0;
        sibling.log_width = parent.node.log_width - 3'd1;
        sibling.log_height = parent.node.log_height - 3'd1;
      end
      SPLIT_BT_H: begin
        offset_y = half_height;
        sibling.log_height = parent.node.log_height - 3'd1;
      end
      SPLIT_BT_V: begin
        offset_x = half_width;
        sibling.log_width = parent.node.log_width - 3'd1;
      end
      SPLIT_TT_H: begin
        offset_y = next_index[1] ? (half_height | quarter_height) : quarter_height;
        sibling.log_height = parent.node.log_height - (next_index[1] ? 3'd2 : 3'd1);
      end
      SPLIT_TT_V: begin
        offset_x = next_index[1] ? (half_width | quarter_width) : quarter_width;
        sibling.log_width = parent.node.log_width - (next_index[1] ? 3'd2 : 3'd1);
      end
      default: begin
        sibling.log_width = 3'd6;
        sibling.log_height = 3'd6;
        sibling.tree = next_index[0] ? COMP_C : COMP_Y;
        sibling.multi = 1'b0;
      end
    endcase

    if (parent.kind == KIND_DUAL) begin
      sibling.x = {next_index[1], 6'd0};
      sibling.y = {next_index[2], 6'd0};
    end else begin
      sibling.x = parent.node.x + offset_x;
      sibling.y = parent.node.y + offset_y;
    end
  end

  // CTU AND CURRENT NODE
  localparam node_t ROOT_NODE = {7'd0, 7'd0, 3'd7, 3'd7, COMP_YC, 1'b0};
  localparam node_t DUAL_NODE = {7'd0, 7'd0, 3'd6, 3'd6, COMP_Y, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_open <= 1'b0;
      ctu_parity <= 1'b0;
      dual <= 1'b0;
      above_prev <= 1'b0;
    end else if (open_ctu) begin
      ctu_open <= 1'b1;
      ctu_parity <= !ctu_parity;
      dual <= word_ctu_dual;
      above_prev <= word_ctu_above_prev;
    end else if (advance && !parent_valid) begin
      ctu_open <= 1'b0;
    end else if (advance && (parent.index == last_index) && (stack_count == 4'd0)) begin
      ctu_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      node_valid <= 1'b0;
    end else if (open_ctu) begin
      node_valid <= 1'b1;
    end else if (unit_load) begin
      node_valid <= 1'b0;
    end else if (advance && parent_valid && (parent.index != last_index)) begin
      node_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_ctu) begin
      node <= word_ctu_dual ? DUAL_NODE : ROOT_NODE;
    end else if (push) begin
      node <= first_child;
    end else if (advance && parent_valid && (parent.index != last_index)) begin
      node <= sibling;
    end
  end

  // SPLIT STACK
  // The innermost open split sits in the parent register, and the ones
  // around it shift through the stack array. The array takes a pushed
  // entry one cycle late to keep the word decode off its wide enable. No
  // pop can come in that cycle, because a pop needs a CU word and an
  // advance after the push.
  logic    pop;
  logic    stack_push;
  parent_t stack_push_entry;
  logic    stack_pop;

  assign pop = advance && parent_valid && (parent.index == last_index);
  assign stack_pop = pop && (stack_count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      parent_valid <= 1'b0;
      stack_count <= 4'd0;
      stack_push <= 1'b0;
    end else begin
      stack_push <= push && parent_valid;
      if (open_ctu) begin
        parent_valid <= word_ctu_dual;
        stack_count <= 4'd0;
      end else if (push) begin
        parent_valid <= 1'b1;
        stack_count <= stack_count + 4'(parent_valid);
      end else if (pop) begin
        parent_valid <= (stack_count != 4'd0);
        stack_count <= (stack_count == 4'd0) ? 4'd0 : stack_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stack_push_entry <= parent;
  end

  always_ff @(posedge clk) begin
    if (open_ctu) begin
      parent.node <= ROOT_NODE;
      parent.kind <= KIND_DUAL;
      parent.index <= 3'd0;
    end else if (push) begin
      parent.node <= node;
      parent.kind <= split_code;
      parent.index <= 3'd0;
    end else if (pop) begin
      parent <= stack[0];
    end else if (advance && parent_valid) begin
      parent.index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (stack_push) begin
      stack[0] <= stack_push_entry;
      for (int i = 1; i < STACK_DEPTH; i++) begin
        stack[i] <= stack[i - 1];
      end
    end else if (stack_pop) begin
      for (int i = 0; i < STACK_DEPTH - 1; i++) begin
        stack[i] <= stack[i + 1];
      end
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (reset) begin
      err_syntax <= 1'b0;
    end else begin
      err_syntax <= reject;
    end
  end

  // CODING UNIT REGISTER
  logic unit_chroma_cclm;

  assign unit_chroma_cclm = (word_pred == PRED_INTRA)
                            && ((word_chroma_mode == MODE_LM)
                                || (word_chroma_mode == MODE_LM_L)
                                || (word_chroma_mode == MODE_LM_T));

  always_ff @(posedge clk) begin
    if (unit_load) begin
      unit_node <= node;
      unit_pred <= word_pred;
      unit_luma_mode <= word_luma_mode;
      unit_chroma_mode <= word_chroma_mode;
      unit_ciip <= word_ciip;
      unit_isp <= (isp_requested && (node.tree != COMP_C)) ? word_isp : ISP_NONE;
      unit_cclm <= unit_chroma_cclm;
      unit_cclm_split <= unit_chroma_cclm && !isp_requested && (node.tree == COMP_YC);
      unit_two_parts <= ({1'b0, node.log_width} + {1'b0, node.log_height}) == 4'd5;
    end
  end

  // RECORD SEQUENCE
  // A CU gives its 64x64 pieces in z-order, and each piece gives its ISP
  // parts, or a luma and a chroma record for CCLM, or one record.
  logic       geometry_free;
  logic       output_free;
  logic       generate_record;
  logic       unit_wide;
  logic       unit_tall;
  logic       unit_isp_active;
  logic [2:0] part_count;
  logic       last_step;
  logic       last_piece;
  logic       step_part;
  logic       step_chroma;
  logic [6:0] piece_x;
  logic [6:0] piece_y;
  logic [2:0] piece_log_width;
  logic [2:0] piece_log_height;
  logic [2:0] part_log_width;
  logic [2:0] part_log_height;
  logic [6:0] part_offset_x;
  logic [6:0] part_offset_y;
  logic [1:0] step_comp;

  assign output_free = !rec_valid || rec_ready;
  assign geometry_free = !geometry_valid || output_free;
  assign generate_record = unit_valid && geometry_free;

  assign unit_wide = (unit_node.log_width == 3'd7);
  assign unit_tall = (unit_node.log_height == 3'd7);
  assign unit_isp_active = (unit_isp != ISP_NONE);
  assign part_count = unit_two_parts ? 3'd2 : 3'd4;

  assign step_part = unit_isp_active && (unit_step < part_count);
  assign step_chroma = unit_isp_active ? (unit_step == part_count) : (unit_cclm_split && (unit_step == 3'd1));

  always_comb begin
    if (unit_isp_active) begin
      last_step = (unit_node.tree == COMP_YC) ? (unit_step == part_count) : (unit_step == part_count - 3'd1);
    end else if (unit_cclm_split) begin
      last_step = (unit_step == 3'd1);
    end else begin
      last_step = 1'b1;
    end
  end

  assign last_piece = (unit_wide && unit_tall) ? (unit_piece == 2'd3) : ((unit_wide || unit_tall) ? (unit_piece == 2'd1) : 1'b1);

  assign piece_x = unit_wide ? {unit_piece[0], 6'd0} : unit_node.x;
  assign piece_y = unit_tall ? {(unit_wide ? unit_piece[1] : unit_piece[0]), 6'd0} : unit_node.y;
  assign piece_log_width = unit_wide ? 3'd6 : unit_node.log_width;
  assign piece_log_height = unit_tall ? 3'd6 : unit_node.log_height;

  always_comb begin
    part_log_width = piece_log_width;
    part_log_height = piece_log_height;
    part_offset_x = 7'd0;
    part_offset_y = 7'd0;
    if (step_part && (unit_isp == ISP_HOR)) begin
      part_log_height = piece_log_height - (unit_two_parts ? 3'd1 : 3'd2);
      part_offset_y = 7'(unit_step[1:0]) << part_log_height;
    end
    if (step_part && (unit_isp == ISP_VER)) begin
      part_log_width = piece_log_width - (unit_two_parts ? 3'd1 : 3'd2);
      part_offset_x = 7'(unit_step[1:0]) << part_log_width;
    end
  end

  always_comb begin
    if (step_part) begin
      step_comp = COMP_Y;
    end else if (step_chroma) begin
      step_comp = COMP_C;
    end else if (unit_cclm_split) begin
      step_comp = COMP_Y;
    end else begin
      step_comp = unit_node.tree;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_valid <= 1'b0;
      unit_piece <= 2'd0;
      unit_step <= 3'd0;
    end else if (unit_load) begin
      unit_valid <= 1'b1;
      unit_piece <= 2'd0;
      unit_step <= 3'd0;
    end else if (generate_record) begin
      if (!last_step) begin
        unit_step <= unit_step + 3'd1;
      end else if (!last_piece) begin
        unit_step <= 3'd0;
        unit_piece <= unit_piece + 2'd1;
      end else begin
        unit_valid <= 1'b0;
      end
    end
  end

  // GEOMETRY REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      geometry_valid <= 1'b0;
    end else if (geometry_free) begin
      geometry_valid <= generate_record;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_record) begin
      geometry_comp <= step_comp;
      geometry_x <= piece_x + part_offset_x;
      geometry_y <= piece_y + part_offset_y;
      geometry_log_width <= part_log_width;
      geometry_log_height <= part_log_height;
      geometry_pred <= unit_pred;
      geometry_mode <= (step_comp == COMP_C) ? unit_chroma_mode : unit_luma_mode;
      geometry_ciip <= unit_ciip;
      geometry_isp <= step_part ? unit_isp : ISP_NONE;
      geometry_part <= step_part ? unit_step[1:0] : 2'd0;
      geometry_cclm <= (step_comp == COMP_C) && unit_cclm;
    end
  end

  // RECORD OUTPUT
  // The last record of a VPDU carries chroma and reaches the VPDU's
  // bottom-right corner.
  logic [6:0] geometry_width;
  logic [6:0] geometry_height;
  logic [6:0] end_x;
  logic [6:0] end_y;
  logic       record_last;
  logic       output_load;
  desc_t      record;

  assign geometry_width = 7'd1 << geometry_log_width;
  assign geometry_height = 7'd1 << geometry_log_height;
  assign end_x = {1'b0, geometry_x[5:0]} + geometry_width;
  assign end_y = {1'b0, geometry_y[5:0]} + geometry_height;
  assign record_last = geometry_comp[1] && (end_x == 7'd64) && (end_y == 7'd64);
  assign output_load = geometry_valid && output_free;

  always_comb begin
    record = '0;
    record.comp = geometry_comp;
    record.x = geometry_x;
    record.y = geometry_y;
    record.w_m1 = 6'(geometry_width - 7'd1);
    record.h_m1 = 6'(geometry_height - 7'd1);
    record.pred = geometry_pred;
    record.mode = geometry_mode;
    record.ciip = geometry_ciip;
    record.isp = geometry_isp;
    record.part = geometry_part;
    record.cclm = geometry_cclm;
    record.dual = dual;
    record.above_prev = above_prev;
    record.ctu = ctu_parity;
    record.vpdu = {geometry_y[6], geometry_x[6]};
    record.slot = slot;
    record.first = !vpdu_open;
    record.last = record_last;
    record.ctu_last = record_last && geometry_y[6] && geometry_x[6];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      rec_desc <= '0;
    end else begin
      if (output_free) begin
        rec_valid <= geometry_valid;
      end
      if (output_load) begin
        rec_desc <= record;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vpdu_open <= 1'b0;
      slot <= 1'b0;
    end else if (output_load) begin
      vpdu_open <= !record_last;
      slot <= slot ^ record_last;
    end
  end

  assign idle = records_empty;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && parent_valid && (stack_count == 4'(STACK_DEPTH)))) else $error("split stack overflow");
      assert (!(stack_push && stack_pop)) else $error("split stack push and pop together");
    end
  end

endmodule
