// VPDU pipeline sequencer and sample buffer, top level.
module vps
  import vps_pkg::*;
#(
  parameter int DESC_DEPTH = 8
) (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  input  logic         ps_syn_valid,
  output logic         ps_syn_ready,
  input  logic [63:0]  ps_syn_data,

  input  logic         ps_coef_valid,
  output logic         ps_coef_ready,
  input  logic         ps_coef_we,
  input  logic [9:0]   ps_coef_addr,
  input  logic [127:0] ps_coef_data,
  input  logic         ps_coef_last,
  input  logic         ps_coef_vpdu,

  output logic         tx_desc_valid,
  input  logic         tx_desc_ready,
  output logic [63:0]  tx_desc_data,

  output logic         tx_coef_valid,
  input  logic         tx_coef_ready,
  output logic [127:0] tx_coef_data,
  output logic         tx_coef_last,

  input  logic         tx_res_valid,
  output logic         tx_res_ready,
  input  logic [127:0] tx_res_data,

  output logic         pr_desc_valid,
  input  logic         pr_desc_ready,
  output logic [63:0]  pr_desc_data,

  input  logic         pr_pred_valid,
  output logic         pr_pred_ready,
  input  logic [79:0]  pr_pred_data,

  input  logic         pr_nbr_req_valid,
  output logic         pr_nbr_req_ready,
  input  logic [9:0]   pr_nbr_req_addr,
  output logic         pr_nbr_rsp_valid,
  output logic [159:0] pr_nbr_rsp_data,

  output logic         lf_valid,
  input  logic         lf_ready,
  output logic [79:0]  lf_data,
  output logic [11:0]  lf_pos,
  output logic         lf_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET PIPELINES
  // The unit reset rises with the entry register, so the units and the
  // port registers are in reset one cycle after the reset is sampled, and
  // it falls one cycle after the entry register. Its copy for the CSR is
  // the reset that the core used at the last edge.
  logic core_reset_entry;
  logic core_reset;
  logic core_in_reset;
  logic unit_rst_n;
  logic axi_reset_entry;
  logic axi_reset;
  logic csr_rst_axi_n;

  always_ff @(posedge clk) begin
    core_reset_entry <= !rst_n;
    core_reset <= !rst_n || core_reset_entry;
    core_in_reset <= core_reset;
  end

  assign unit_rst_n = !core_reset;

  always_ff @(posedge clk_axi) begin
    axi_reset_entry <= !rst_axi_n;
    axi_reset <= !rst_axi_n || axi_reset_entry;
  end

  assign csr_rst_axi_n = !axi_reset;

  // SCAN
  assign scan_out = '0;

  // SYNTAX INPUT
  // Each input stream has a port register and a two-entry skid, so its
  // ready can be a flop that counts the beat already on its way. The
  // syntax port also stays closed while CTRL.enable is clear.
  logic        ctrl_enable;
  logic        syntax_port_valid;
  logic [63:0] syntax_port_data;
  logic [63:0] syntax_skid [2];
  logic        syntax_skid_write;
  logic        syntax_skid_read;
  logic [1:0]  syntax_skid_count;
  logic [1:0]  syntax_skid_count_next;
  logic        syntax_valid;
  logic        syntax_ready;
  logic [63:0] syntax_data;
  logic        syntax_take;
  logic        syntax_from_port;

  always_ff @(posedge clk) begin
    syntax_port_data <= ps_syn_data;
  end

  assign syntax_valid = (syntax_skid_count != 2'd0) || syntax_port_valid;
  assign syntax_data = (syntax_skid_count != 2'd0) ? syntax_skid[syntax_skid_read] : syntax_port_data;
  assign syntax_take = syntax_valid && syntax_ready;
  assign syntax_from_port = syntax_take && (syntax_skid_count == 2'd0);

  assign syntax_skid_count_next = syntax_skid_count
                                  + 2'(syntax_port_valid && !syntax_from_port)
                                  - 2'(syntax_take && !syntax_from_port);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      syntax_port_valid <= 1'b0;
      ps_syn_ready <= 1'b0;
      syntax_skid_count <= 2'd0;
      syntax_skid_write <= 1'b0;
      syntax_skid_read <= 1'b0;
    end else begin
      syntax_port_valid <= ps_syn_valid && ps_syn_ready;
      ps_syn_ready <= ctrl_enable && (({1'b0, syntax_skid_count_next} + {2'd0, ps_syn_ready}) <= 3'd1);
      syntax_skid_count <= syntax_skid_count_next;
      if (syntax_port_valid && !syntax_from_port) begin
        syntax_skid_write <= !syntax_skid_write;
      end
      if (syntax_take && !syntax_from_port) begin
        syntax_skid_read <= !syntax_skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (syntax_port_valid && !syntax_from_port) begin
      syntax_skid[syntax_skid_write] <= syntax_port_data;
    end
  end

  // COEFFICIENT INPUT
  // The port closes behind a beat that ends a VPDU and opens again only
  // once the buffer has taken that beat and shows the ready of the next
  // bank, so no beat of the next VPDU enters while its bank is busy.
  localparam int COEF_WIDTH = 141;

  logic                  coef_port_valid;
  logic [COEF_WIDTH-1:0] coef_port_data;
  logic [COEF_WIDTH-1:0] coef_skid [2];
  logic                  coef_skid_write;
  logic                  coef_skid_read;
  logic [1:0]            coef_skid_count;
  logic [1:0]            coef_skid_count_next;
  logic                  coef_valid;
  logic                  coef_ready;
  logic [COEF_WIDTH-1:0] coef_data;
  logic                  coef_take;
  logic                  coef_from_port;
  logic                  handoff_pending;
  logic                  handoff_pending_next;

  always_ff @(posedge clk) begin
    coef_port_data <= {ps_coef_we, ps_coef_addr, ps_coef_data, ps_coef_last, ps_coef_vpdu};
  end

  assign coef_valid = (coef_skid_count != 2'd0) || coef_port_valid;
  assign coef_data = (coef_skid_count != 2'd0) ? coef_skid[coef_skid_read] : coef_port_data;
  assign coef_take = coef_valid && coef_ready;
  assign coef_from_port = coef_take && (coef_skid_count == 2'd0);

  assign coef_skid_count_next = coef_skid_count
                                + 2'(coef_port_valid && !coef_from_port)
                                - 2'(coef_take && !coef_from_port);

  assign handoff_pending_next = (handoff_pending && !(coef_take && coef_data[0]))
                                || (ps_coef_valid && ps_coef_ready && ps_coef_vpdu);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coef_port_valid <= 1'b0;
      ps_coef_ready <= 1'b0;
      coef_skid_count <= 2'd0;
      coef_skid_write <= 1'b0;
      coef_skid_read <= 1'b0;
      handoff_pending <= 1'b0;
    end else begin
      coef_port_valid <= ps_coef_valid && ps_coef_ready;
      handoff_pending <= handoff_pending_next;
      ps_coef_ready <= (({1'b0, coef_skid_count_next} + {2'd0, ps_coef_ready}) <= 3'd1)
                       && !handoff_pending
                       && !handoff_pending_next
                       && coef_ready;
      coef_skid_count <= coef_skid_count_next;
      if (coef_port_valid && !coef_from_port) begin
        coef_skid_write <= !coef_skid_write;
      end
      if (coef_take && !coef_from_port) begin
        coef_skid_read <= !coef_skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_port_valid && !coef_from_port) begin
      coef_skid[coef_skid_write] <= coef_port_data;
    end
  end

  // WALKER
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_desc;
  logic [1:0]  ctu_clear;
  logic        err_syntax;
  logic        walker_idle;

  vps_walker walker (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .syn_valid  (syntax_valid),
    .syn_ready  (syntax_ready),
    .syn_data   (syntax_data),
    .enable     (ctrl_enable),
    .rec_valid  (record_valid),
    .rec_ready  (record_ready),
    .rec_desc   (record_desc),
    .ctu_clear  (ctu_clear),
    .err_syntax (err_syntax),
    .idle       (walker_idle)
  );

  // SCOREBOARD
  logic        issue;
  logic [63:0] issue_desc;
  logic        transform_room;
  logic        prediction_room;
  logic        recon_room;
  logic        stall_cycle;
  logic        scoreboard_idle;
  logic        update_valid;
  logic [1:0]  update_trees;
  logic        update_ctu;
  logic [4:0]  update_x4;
  logic [4:0]  update_y4;
  logic [5:0]  update_w4;
  logic [5:0]  update_h4;

  vps_scoreboard scoreboard (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (scan_en),
    .rec_valid   (record_valid),
    .rec_ready   (record_ready),
    .rec_desc    (record_desc),
    .ctu_clear   (ctu_clear),
    .issue       (issue),
    .issue_desc  (issue_desc),
    .txq_room    (transform_room),
    .prq_room    (prediction_room),
    .rcq_room    (recon_room),
    .upd_valid   (update_valid),
    .upd_trees   (update_trees),
    .upd_ctu     (update_ctu),
    .upd_x4      (update_x4),
    .upd_y4      (update_y4),
    .upd_w4      (update_w4),
    .upd_h4      (update_h4),
    .stall_cycle (stall_cycle),
    .idle        (scoreboard_idle)
  );

  // DESCRIPTOR QUEUES
  logic        transform_queue_valid;
  logic        transform_queue_ready;
  logic [63:0] transform_queue_data;
  logic        transform_queue_empty;
  logic        prediction_queue_valid;
  logic        prediction_queue_ready;
  logic [63:0] prediction_queue_data;
  logic        prediction_queue_empty;
  logic        recon_queue_valid;
  logic        recon_queue_ready;
  logic [63:0] recon_queue_data;
  logic        recon_queue_empty;

  vps_desc_queue #(
    .DEPTH (DESC_DEPTH)
  ) transform_queue (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_room   (transform_room),
    .in_data   (issue_desc),
    .out_valid (transform_queue_valid),
    .out_ready (transform_queue_ready),
    .out_data  (transform_queue_data),
    .empty     (transform_queue_empty)
  );

  vps_desc_queue #(
    .DEPTH (DESC_DEPTH)
  ) prediction_queue (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_room   (prediction_room),
    .in_data   (issue_desc),
    .out_valid (prediction_queue_valid),
    .out_ready (prediction_queue_ready),
    .out_data  (prediction_queue_data),
    .empty     (prediction_queue_empty)
  );

  vps_desc_queue #(
    .DEPTH (DESC_DEPTH)
  ) recon_queue (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_room   (recon_room),
    .in_data   (issue_desc),
    .out_valid (recon_queue_valid),
    .out_ready (recon_queue_ready),
    .out_data  (recon_queue_data),
    .empty     (recon_queue_empty)
  );

  // TRANSFORM DESCRIPTOR OUTPUT
  // Each output stream has a port register and one skid entry, and the
  // ready towards the source is a flop. The port ready only selects the
  // next value of the port register, so the late input meets one mux.
  logic        transform_port_free;
  logic        transform_skid_valid;
  logic [63:0] transform_skid;
  logic        transform_in;
  logic        descriptor_take;
  logic [63:0] descriptor_copy;
  logic [63:0] transform_next;
  logic [63:0] transform_hold;

  assign transform_port_free = !tx_desc_valid || tx_desc_ready;
  assign transform_next = transform_skid_valid ? transform_skid : transform_queue_data;
  assign transform_hold = tx_desc_valid ? tx_desc_data : transform_next;
  assign transform_in = transform_queue_valid && transform_queue_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_desc_valid <= 1'b0;
      transform_skid_valid <= 1'b0;
      transform_queue_ready <= 1'b0;
    end else begin
      if (transform_port_free) begin
        tx_desc_valid <= transform_skid_valid || transform_in;
        transform_skid_valid <= 1'b0;
      end else if (transform_in) begin
        transform_skid_valid <= 1'b1;
      end
      transform_queue_ready <= transform_port_free || !(transform_skid_valid || transform_in);
    end
  end

  always_ff @(posedge clk) begin
    tx_desc_data <= tx_desc_ready ? transform_next : transform_hold;
    if (transform_in) begin
      transform_skid <= transform_queue_data;
    end
  end

  // A descriptor taken at the port is copied to the coefficient reader.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      descriptor_take <= 1'b0;
    end else begin
      descriptor_take <= tx_desc_valid && tx_desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_copy <= tx_desc_data;
  end

  // PREDICTION DESCRIPTOR OUTPUT
  logic        prediction_port_free;
  logic        prediction_skid_valid;
  logic [63:0] prediction_skid;
  logic        prediction_in;
  logic [63:0] prediction_next;
  logic [63:0] prediction_hold;

  assign prediction_port_free = !pr_desc_valid || pr_desc_ready;
  assign prediction_next = prediction_skid_valid ? prediction_skid : prediction_queue_data;
  assign prediction_hold = pr_desc_valid ? pr_desc_data : prediction_next;
  assign prediction_in = prediction_queue_valid && prediction_queue_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pr_desc_valid <= 1'b0;
      prediction_skid_valid <= 1'b0;
      prediction_queue_ready <= 1'b0;
    end else begin
      if (prediction_port_free) begin
        pr_desc_valid <= prediction_skid_valid || prediction_in;
        prediction_skid_valid <= 1'b0;
      end else if (prediction_in) begin
        prediction_skid_valid <= 1'b1;
      end
      prediction_queue_ready <= prediction_port_free || !(prediction_skid_valid || prediction_in);
    end
  end

  always_ff @(posedge clk) begin
    pr_desc_data <= pr_desc_ready ? prediction_next : prediction_hold;
    if (prediction_in) begin
      prediction_skid <= prediction_queue_data;
    end
  end

  // COEFFICIENT BUFFER
  logic         coef_out_valid;
  logic         coef_out_ready;
  logic [127:0] coef_out_data;
  logic         coef_out_last;
  logic         err_coef;
  logic         parser_bank;

  vps_coef_buf coef_buf (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (scan_en),
    .ps_valid    (coef_valid),
    .ps_ready    (coef_ready),
    .ps_we       (coef_data[140]),
    .ps_addr     (coef_data[139:130]),
    .ps_data     (coef_data[129:2]),
    .ps_last     (coef_data[1]),
    .ps_vpdu     (coef_data[0]),
    .txd_take    (descriptor_take),
    .txd_desc    (descriptor_copy),
    .txc_valid   (coef_out_valid),
    .txc_ready   (coef_out_ready),
    .txc_data    (coef_out_data),
    .txc_last    (coef_out_last),
    .err_coef    (err_coef),
    .parser_bank (parser_bank),
    .idle        ()
  );

  // TRANSFORM COEFFICIENT OUTPUT
  logic         coef_port_free;
  logic         coef_out_skid_valid;
  logic [128:0] coef_out_skid;
  logic         coef_out_in;
  logic [128:0] coef_out_next;
  logic [128:0] coef_out_hold;

  assign coef_port_free = !tx_coef_valid || tx_coef_ready;
  assign coef_out_next = coef_out_skid_valid ? coef_out_skid : {coef_out_data, coef_out_last};
  assign coef_out_hold = tx_coef_valid ? {tx_coef_data, tx_coef_last} : coef_out_next;
  assign coef_out_in = coef_out_valid && coef_out_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_coef_valid <= 1'b0;
      coef_out_skid_valid <= 1'b0;
      coef_out_ready <= 1'b0;
    end else begin
      if (coef_port_free) begin
        tx_coef_valid <= coef_out_skid_valid || coef_out_in;
        coef_out_skid_valid <= 1'b0;
      end else if (coef_out_in) begin
        coef_out_skid_valid <= 1'b1;
      end
      coef_out_ready <= coef_port_free || !(coef_out_skid_valid || coef_out_in);
    end
  end

  always_ff @(posedge clk) begin
    {tx_coef_data, tx_coef_last} <= tx_coef_ready ? coef_out_next : coef_out_hold;
    if (coef_out_in) begin
      coef_out_skid <= {coef_out_data, coef_out_last};
    end
  end

  // RECONSTRUCTION
  logic [1:0]   slot_free;
  logic         block_valid;
  logic         block_ready;
  logic         block_slot;
  logic [8:0]   block_index;
  logic [15:0]  block_mask;
  logic [159:0] block_data;
  logic         block_vpdu_end;
  logic [1:0]   block_vpdu_pos;
  logic         block_first;
  logic         recon_update_valid;
  logic [1:0]   recon_update_trees;
  logic         recon_update_ctu;
  logic [4:0]   recon_update_x4;
  logic [4:0]   recon_update_y4;
  logic [5:0]   recon_update_w4;
  logic [5:0]   recon_update_h4;
  logic         recon_slot;
  logic         recon_idle;

  vps_recon recon (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .rq_valid     (recon_queue_valid),
    .rq_ready     (recon_queue_ready),
    .rq_desc      (recon_queue_data),
    .res_valid    (tx_res_valid),
    .res_ready    (tx_res_ready),
    .res_data     (tx_res_data),
    .pred_valid   (pr_pred_valid),
    .pred_ready   (pr_pred_ready),
    .pred_data    (pr_pred_data),
    .slot_free    (slot_free),
    .blk_valid    (block_valid),
    .blk_ready    (block_ready),
    .blk_slot     (block_slot),
    .blk_index    (block_index),
    .blk_mask     (block_mask),
    .blk_data     (block_data),
    .blk_vpdu_end (block_vpdu_end),
    .blk_vpdu_pos (block_vpdu_pos),
    .blk_first    (block_first),
    .upd_valid    (recon_update_valid),
    .upd_trees    (recon_update_trees),
    .upd_ctu      (recon_update_ctu),
    .upd_x4       (recon_update_x4),
    .upd_y4       (recon_update_y4),
    .upd_w4       (recon_update_w4),
    .upd_h4       (recon_update_h4),
    .slot         (recon_slot),
    .idle         (recon_idle)
  );

  // UPDATE CROSSING
  // The update message crosses the strip to the scoreboard in one stage.
  vps_pipe #(
    .WIDTH (26)
  ) update_pipe (
    .clk (clk),
    .d   ({recon_update_valid && unit_rst_n, recon_update_trees, recon_update_ctu,
           recon_update_x4, recon_update_y4, recon_update_w4, recon_update_h4}),
    .q   ({update_valid, update_trees, update_ctu,
           update_x4, update_y4, update_w4, update_h4})
  );

  // SAMPLE BUFFER
  logic        sample_lf_valid;
  logic        sample_lf_ready;
  logic [79:0] sample_lf_data;
  logic [11:0] sample_lf_pos;
  logic        sample_lf_last;
  logic        vpdu_done;
  logic        sample_idle;

  vps_sample_buf sample_buf (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .blk_valid     (block_valid),
    .blk_ready     (block_ready),
    .blk_slot      (block_slot),
    .blk_index     (block_index),
    .blk_mask      (block_mask),
    .blk_data      (block_data),
    .blk_vpdu_end  (block_vpdu_end),
    .blk_vpdu_pos  (block_vpdu_pos),
    .blk_first     (block_first),
    .slot_free     (slot_free),
    .nbr_req_valid (pr_nbr_req_valid),
    .nbr_req_ready (pr_nbr_req_ready),
    .nbr_req_addr  (pr_nbr_req_addr),
    .nbr_rsp_valid (pr_nbr_rsp_valid),
    .nbr_rsp_data  (pr_nbr_rsp_data),
    .lf_valid      (sample_lf_valid),
    .lf_ready      (sample_lf_ready),
    .lf_data       (sample_lf_data),
    .lf_pos        (sample_lf_pos),
    .lf_last       (sample_lf_last),
    .vpdu_done     (vpdu_done),
    .idle          (sample_idle)
  );

  // LOOP-FILTER OUTPUT
  logic        filter_port_free;
  logic        filter_skid_valid;
  logic [92:0] filter_skid;
  logic        filter_in;
  logic [92:0] filter_next;
  logic [92:0] filter_hold;

  assign filter_port_free = !lf_valid || lf_ready;
  assign filter_next = filter_skid_valid ? filter_skid : {sample_lf_data, sample_lf_pos, sample_lf_last};
  assign filter_hold = lf_valid ? {lf_data, lf_pos, lf_last} : filter_next;
  assign filter_in = sample_lf_valid && sample_lf_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lf_valid <= 1'b0;
      filter_skid_valid <= 1'b0;
      sample_lf_ready <= 1'b0;
    end else begin
      if (filter_port_free) begin
        lf_valid <= filter_skid_valid || filter_in;
        filter_skid_valid <= 1'b0;
      end else if (filter_in) begin
        filter_skid_valid <= 1'b1;
      end
      sample_lf_ready <= filter_port_free || !(filter_skid_valid || filter_in);
    end
  end

  always_ff @(posedge clk) begin
    {lf_data, lf_pos, lf_last} <= lf_ready ? filter_next : filter_hold;
    if (filter_in) begin
      filter_skid <= {sample_lf_data, sample_lf_pos, sample_lf_last};
    end
  end

  // STATUS
  logic       idle;
  logic [2:0] status;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b0;
    end else begin
      idle <= walker_idle
              && scoreboard_idle
              && transform_queue_empty
              && prediction_queue_empty
              && recon_queue_empty
              && !tx_desc_valid
              && !transform_skid_valid
              && !pr_desc_valid
              && !prediction_skid_valid
              && recon_idle
              && sample_idle
              && !lf_valid
              && !filter_skid_valid;
    end
  end

  assign status = {recon_slot, parser_bank, idle};

  // VPDU COUNT
  // A VPDU counts once its final beat has left the port, not when it enters
  // the port register.
  logic vpdu_streamed;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      vpdu_streamed <= 1'b0;
    end else begin
      vpdu_streamed <= lf_valid && lf_ready && lf_last;
    end
  end

  // REGISTERS
  vps_csr csr (
    .clk_axi       (clk_axi),
    .rst_axi_n     (csr_rst_axi_n),
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .core_in_reset (core_in_reset),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .ctrl_enable   (ctrl_enable),
    .ev_syntax     (err_syntax),
    .ev_coef       (err_coef),
    .cnt_vpdu      (vpdu_streamed),
    .cnt_record    (issue),
    .cnt_stall     (stall_cycle),
    .status        (status)
  );

endmodule
