// Shifts random bits through every scan chain of the netlist and checks that each chain returns them after exactly its length.
module scan_shift_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  int           length [4];
  int           longest;
  int           errors = 0;
  logic [3:0]   sent [$];

  vps dut (
    .clk              (clk),
    .clk_axi          (clk),
    .rst_n            (1'b0),
    .rst_axi_n        (1'b0),
    .ps_syn_valid     (1'b0),
    .ps_syn_ready     (),
    .ps_syn_data      ('0),
    .ps_coef_valid    (1'b0),
    .ps_coef_ready    (),
    .ps_coef_we       (1'b0),
    .ps_coef_addr     ('0),
    .ps_coef_data     ('0),
    .ps_coef_last     (1'b0),
    .ps_coef_vpdu     (1'b0),
    .tx_desc_valid    (),
    .tx_desc_ready    (1'b0),
    .tx_desc_data     (),
    .tx_coef_valid    (),
    .tx_coef_ready    (1'b0),
    .tx_coef_data     (),
    .tx_coef_last     (),
    .tx_res_valid     (1'b0),
    .tx_res_ready     (),
    .tx_res_data      ('0),
    .pr_desc_valid    (),
    .pr_desc_ready    (1'b0),
    .pr_desc_data     (),
    .pr_pred_valid    (1'b0),
    .pr_pred_ready    (),
    .pr_pred_data     ('0),
    .pr_nbr_req_valid (1'b0),
    .pr_nbr_req_ready (),
    .pr_nbr_req_addr  ('0),
    .pr_nbr_rsp_valid (),
    .pr_nbr_rsp_data  (),
    .lf_valid         (),
    .lf_ready         (1'b0),
    .lf_data          (),
    .lf_pos           (),
    .lf_last          (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       ('0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        ('0),
    .axi_wstrb        ('0),
    .axi_bvalid       (),
    .axi_bready       (1'b0),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       ('0),
    .axi_rvalid       (),
    .axi_rready       (1'b0),
    .axi_rdata        (),
    .axi_rresp        (),
    .irq              (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks run together at the shift rate.
  always #5 clk = !clk;

  initial begin
    longest = 0;
    for (int chain = 0; chain < 4; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL no +length%0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Bits go in after each falling edge, and scan_out is read just before.
    for (int cycle = 0; cycle < longest + 200; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 4; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
          if (errors < 10) begin
            $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, sent %b", chain, cycle,
                     scan_out[chain], sent[cycle - length[chain]][chain]);
          end
          errors++;
        end
      end
      scan_in = 4'($urandom);
      sent.push_back(scan_in);
    end

    if (errors == 0) begin
      $display("SCAN PASS chains of %0d, %0d, %0d and %0d flops", length[0], length[1], length[2], length[3]);
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
