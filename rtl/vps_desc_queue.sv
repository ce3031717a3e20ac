// Descriptor queue of DEPTH entries with a registered output.
module vps_desc_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_room,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic        empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic                     reset;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     stored;
  logic                     output_free;
  logic                     output_load;
  logic                     push;
  logic                     pop;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [63:0]              write_data;
  logic [63:0]              head_data;
  logic [63:0]              entry_data [DEPTH];
  logic [DEPTH-1:0]         entry_enable;
  logic [DEPTH-1:0]         entry_clock;
  logic                     output_enable;
  logic                     output_clock;

  assign reset = !rst_n;

  // HANDSHAKE
  assign stored = (count != '0);
  assign output_free = !out_valid || out_ready;
  assign output_load = output_free && (stored || in_valid);
  assign push = in_valid && (stored || !output_free);
  assign pop = output_free && stored;

  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      in_room <= 1'b0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      in_room <= (count_next != FULL_COUNT);
      empty <= (count_next == '0) && !(output_load || (out_valid && !out_ready));
    end
  end

  // ENTRY ARRAY
  // Reset is folded into the shared write data and every gate enable, so
  // the gated entries clear while the unit is in reset.
  assign write_data = reset ? '0 : in_data;

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    assign entry_enable[i] = reset || (push && (write_pointer == POINTER_WIDTH'(i)));

    vps_clock_gate gate (
      .clk     (clk),
      .enable  (entry_enable[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= write_data;
    end

    assign entry_data[i] = value;
  end

  assign head_data = entry_data[read_pointer];

  // OUTPUT REGISTER
  assign output_enable = reset || output_load;

  vps_clock_gate output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      out_data <= '0;
    end else if (stored) begin
      out_data <= head_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= stored || in_valid;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && !in_room)) else $error("descriptor queue overflow");
    end
  end

endmodule
