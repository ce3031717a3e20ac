// Holds both resets with every input known and checks that no control output of the gate netlist is unknown from late in reset on.
`timescale 1ns / 1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic ps_syn_ready;
  logic ps_coef_ready;
  logic tx_desc_valid;
  logic tx_coef_valid;
  logic tx_res_ready;
  logic pr_desc_valid;
  logic pr_pred_ready;
  logic pr_nbr_req_ready;
  logic pr_nbr_rsp_valid;
  logic lf_valid;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;
  logic irq;
  int   errors = 0;

  vps dut (
    .clk              (clk),
    .clk_axi          (clk_axi),
    .rst_n            (rst_n),
    .rst_axi_n        (rst_axi_n),
    .ps_syn_valid     ('0),
    .ps_syn_ready     (ps_syn_ready),
    .ps_syn_data      ('0),
    .ps_coef_valid    ('0),
    .ps_coef_ready    (ps_coef_ready),
    .ps_coef_we       ('0),
    .ps_coef_addr     ('0),
    .ps_coef_data     ('0),
    .ps_coef_last     ('0),
    .ps_coef_vpdu     ('0),
    .tx_desc_valid    (tx_desc_valid),
    .tx_desc_ready    (1'b1),
    .tx_desc_data     (),
    .tx_coef_valid    (tx_coef_valid),
    .tx_coef_ready    (1'b1),
    .tx_coef_data     (),
    .tx_coef_last     (),
    .tx_res_valid     ('0),
    .tx_res_ready     (tx_res_ready),
    .tx_res_data      ('0),
    .pr_desc_valid    (pr_desc_valid),
    .pr_desc_ready    (1'b1),
    .pr_desc_data     (),
    .pr_pred_valid    ('0),
    .pr_pred_ready    (pr_pred_ready),
    .pr_pred_data     ('0),
    .pr_nbr_req_valid ('0),
    .pr_nbr_req_ready (pr_nbr_req_ready),
    .pr_nbr_req_addr  ('0),
    .pr_nbr_rsp_valid (pr_nbr_rsp_valid),
    .pr_nbr_rsp_data  (),
    .lf_valid         (lf_valid),
    .lf_ready         (1'b1),
    .lf_data          (),
    .lf_pos           (),
    .lf_last          (),
    .axi_awvalid      ('0),
    .axi_awready      (axi_awready),
    .axi_awaddr       ('0),
    .axi_wvalid       ('0),
    .axi_wready       (axi_wready),
    .axi_wdata        ('0),
    .axi_wstrb        ('0),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_bresp        (),
    .axi_arvalid      ('0),
    .axi_arready      (axi_arready),
    .axi_araddr       ('0),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .axi_rdata        (),
    .axi_rresp        (),
    .irq              (irq),
    .scan_en          ('0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // clk_axi rises with every other rising edge of clk, in the same step.
  always #0.536 begin
    clk = !clk;
    if (clk) begin
      clk_axi = !clk_axi;
    end
  end

  task automatic check(input int cycle);
    logic [15:0] controls;
    controls = {ps_syn_ready, ps_coef_ready, tx_desc_valid, tx_coef_valid, tx_res_ready, pr_desc_valid, pr_pred_ready, pr_nbr_req_ready, pr_nbr_rsp_valid, lf_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq};
    if ($isunknown(controls)) begin
      if (errors < 10) begin
        $display("RESET FAIL cycle %0d: control outputs %b", cycle, controls);
      end
      errors++;
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < 96; cycle++) begin
      @(negedge clk);
      if (cycle == 32) begin
        rst_n = 1'b1;
        rst_axi_n = 1'b1;
      end
      if (cycle >= 24) begin
        check(cycle);
      end
    end
    if (errors == 0) begin
      $display("RESET PASS no control output unknown from cycle 24 of 96");
    end else begin
      $display("RESET FAIL %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
