// Two SRAM macros with every pin driven from or captured in flops, the input of the turned-macro floorplan trial.
module r13_trial (
  input  logic        clk,
  input  logic [15:0] din,
  input  logic [7:0]  addr,
  input  logic        we,
  input  logic        ce,
  output logic [15:0] dout
);

  logic [127:0] wdata_a;
  logic [127:0] wdata_b;
  logic [7:0]   addr_a;
  logic [7:0]   addr_b;
  logic         we_a;
  logic         we_b;
  logic         ce_a;
  logic         ce_b;
  logic [127:0] rdata_a;
  logic [127:0] rdata_b;
  logic [127:0] rdata_a_q;
  logic [127:0] rdata_b_q;
  logic [15:0]  fold;

  always_ff @(posedge clk) begin
    wdata_a <= {wdata_a[111:0], din};
    wdata_b <= {wdata_b[111:0], ~din};
    addr_a <= addr;
    addr_b <= ~addr;
    we_a <= we;
    we_b <= ~we;
    ce_a <= ce;
    ce_b <= ce;
    rdata_a_q <= rdata_a;
    rdata_b_q <= rdata_b;
  end

  fakeram_256x128 macro_a (
    .clk     (clk),
    .ce_in   (ce_a),
    .we_in   (we_a),
    .addr_in (addr_a),
    .wd_in   (wdata_a),
    .rd_out  (rdata_a)
  );

  fakeram_256x128 macro_b (
    .clk     (clk),
    .ce_in   (ce_b),
    .we_in   (we_b),
    .addr_in (addr_b),
    .wd_in   (wdata_b),
    .rd_out  (rdata_b)
  );

  always_comb begin
    fold = '0;
    for (int i = 0; i < 8; i++) begin
      fold = fold ^ rdata_a_q[16*i +: 16] ^ rdata_b_q[16*i +: 16];
    end
  end

  always_ff @(posedge clk) begin
    dout <= fold;
  end

endmodule
