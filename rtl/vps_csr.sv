// AXI4-Lite register slave with the core-domain registers behind it.
module vps_csr (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        ctrl_enable,
  input  logic        ev_syntax,
  input  logic        ev_coef,
  input  logic        cnt_vpdu,
  input  logic        cnt_record,
  input  logic        cnt_stall,
  input  logic [2:0]  status
);

  localparam logic [31:0] ID_VALUE = 32'h5650_5301;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // register index, byte address bits 11 to 2
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_SCRATCH = 10'd1;
  localparam logic [9:0] INDEX_CTRL = 10'd2;
  localparam logic [9:0] INDEX_IRQ_EN = 10'd3;
  localparam logic [9:0] INDEX_ERR = 10'd4;
  localparam logic [9:0] INDEX_STATUS = 10'd5;
  localparam logic [9:0] INDEX_VPDU_COUNT = 10'd6;
  localparam logic [9:0] INDEX_RECORD_COUNT = 10'd7;
  localparam logic [9:0] INDEX_STALL_COUNT = 10'd8;
  localparam logic [9:0] INDEX_CMD = 10'd9;

  logic reset_axi;
  logic reset_core;

  assign reset_axi = !rst_axi_n;
  assign reset_core = !rst_n;

  // PHASE TOGGLE
  logic axi_toggle;

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle;
    end
  end

  // AXI DOMAIN

  logic        core_write_strobe;
  logic        core_read_strobe;
  logic [31:0] core_read_hold;

  // WRITE ADDRESS AND DATA
  logic        write_address_held;
  logic [9:0]  write_index;
  logic        write_data_held;
  logic [31:0] write_data;
  logic        write_release;

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      write_address_held <= 1'b0;
      axi_awready <= 1'b0;
    end else if (write_release) begin
      write_address_held <= 1'b0;
      axi_awready <= 1'b1;
    end else if (axi_awvalid && axi_awready) begin
      write_address_held <= 1'b1;
      axi_awready <= 1'b0;
    end else begin
      axi_awready <= !write_address_held;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_awvalid && axi_awready) begin
      write_index <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      write_data_held <= 1'b0;
      axi_wready <= 1'b0;
    end else if (write_release) begin
      write_data_held <= 1'b0;
      axi_wready <= 1'b1;
    end else if (axi_wvalid && axi_wready) begin
      write_data_held <= 1'b1;
      axi_wready <= 1'b0;
    end else begin
      axi_wready <= !write_data_held;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
    end
  end

  // WRITE DECODE
  logic write_core_register;
  logic write_core_writable;
  logic write_start;

  assign write_core_register = (write_index >= INDEX_CTRL) && (write_index <= INDEX_CMD);
  assign write_core_writable = (write_index == INDEX_CTRL)
                               || (write_index == INDEX_IRQ_EN)
                               || (write_index == INDEX_ERR)
                               || (write_index == INDEX_CMD);

  // WRITE SEQUENCE
  // A core write holds its strobe for one clk_axi cycle and answers at the
  // next edge, after the core has taken it. A core reset seen at either
  // edge turns the answer into SLVERR.
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_CORE,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t write_state;

  assign write_start = (write_state == WRITE_IDLE) && write_address_held && write_data_held;
  assign write_release = (write_state == WRITE_RESPONSE) && axi_bready;

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      write_state <= WRITE_IDLE;
      core_write_strobe <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_start && write_core_writable && !core_in_reset) begin
            write_state <= WRITE_CORE;
            core_write_strobe <= 1'b1;
          end else if (write_start) begin
            write_state <= WRITE_RESPONSE;
            axi_bvalid <= 1'b1;
            axi_bresp <= (write_core_register && core_in_reset) ? RESP_SLVERR : RESP_OKAY;
          end
        end
        WRITE_CORE: begin
          write_state <= WRITE_RESPONSE;
          core_write_strobe <= 1'b0;
          axi_bvalid <= 1'b1;
          axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
        end
        default: begin
          if (axi_bready) begin
            write_state <= WRITE_IDLE;
            axi_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      scratch <= '0;
    end else if (write_start && (write_index == INDEX_SCRATCH)) begin
      scratch <= write_data;
    end
  end

  // READ ADDRESS
  logic       read_address_held;
  logic [9:0] read_index;
  logic       read_release;

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      read_address_held <= 1'b0;
      axi_arready <= 1'b0;
    end else if (read_release) begin
      read_address_held <= 1'b0;
      axi_arready <= 1'b1;
    end else if (axi_arvalid && axi_arready) begin
      read_address_held <= 1'b1;
      axi_arready <= 1'b0;
    end else begin
      axi_arready <= !read_address_held;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_arvalid && axi_arready) begin
      read_index <= axi_araddr[11:2];
    end
  end

  // READ SEQUENCE
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_CORE,
    READ_RESPONSE
  } read_state_t;

  read_state_t read_state;
  logic        read_start;
  logic        read_core_register;
  logic [31:0] read_local_data;

  assign read_start = (read_state == READ_IDLE) && read_address_held;
  assign read_release = (read_state == READ_RESPONSE) && axi_rready;
  assign read_core_register = (read_index >= INDEX_CTRL) && (read_index <= INDEX_CMD);

  always_comb begin
    case (read_index)
      INDEX_ID: begin
        read_local_data = ID_VALUE;
      end
      INDEX_SCRATCH: begin
        read_local_data = scratch;
      end
      default: begin
        read_local_data = '0;
      end
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      read_state <= READ_IDLE;
      core_read_strobe <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_start && read_core_register && !core_in_reset) begin
            read_state <= READ_CORE;
            core_read_strobe <= 1'b1;
          end else if (read_start) begin
            read_state <= READ_RESPONSE;
            axi_rvalid <= 1'b1;
            axi_rresp <= read_core_register ? RESP_SLVERR : RESP_OKAY;
            axi_rdata <= read_local_data;
          end
        end
        READ_CORE: begin
          read_state <= READ_RESPONSE;
          core_read_strobe <= 1'b0;
          axi_rvalid <= 1'b1;
          axi_rresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
          axi_rdata <= core_in_reset ? '0 : core_read_hold;
        end
        default: begin
          if (axi_rready) begin
            read_state <= READ_IDLE;
            axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // INTERRUPT
  logic core_irq_level;

  always_ff @(posedge clk_axi) begin
    if (reset_axi) begin
      irq <= 1'b0;
    end else begin
      irq <= core_irq_level;
    end
  end

  // CORE DOMAIN

  // PHASE
  // The toggle changes at every clk_axi edge, so two samples on clk differ
  // exactly in the clk cycle that ends on a clk_axi edge. A strobe from the
  // AXI side lasts two clk cycles and is taken only in the other one.
  logic phase_sample;
  logic phase_previous;
  logic phase_middle;

  always_ff @(posedge clk) begin
    phase_sample <= axi_toggle;
    phase_previous <= phase_sample;
  end

  assign phase_middle = (phase_sample == phase_previous);

  // STROBES
  logic core_write;
  logic core_read;

  assign core_write = core_write_strobe && phase_middle && !reset_core;
  assign core_read = core_read_strobe && phase_middle && !reset_core;

  // CONTROL REGISTERS
  logic [1:0] irq_enable;
  logic [1:0] err;
  logic       counter_clear;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      ctrl_enable <= 1'b0;
      irq_enable <= 2'b00;
    end else if (core_write && (write_index == INDEX_CTRL)) begin
      ctrl_enable <= write_data[0];
    end else if (core_write && (write_index == INDEX_IRQ_EN)) begin
      irq_enable <= write_data[1:0];
    end
  end

  // An event in the cycle of a clearing write wins, so the bit stays set.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      err <= 2'b00;
    end else if (core_write && (write_index == INDEX_ERR)) begin
      err <= (err & ~write_data[1:0]) | {ev_coef, ev_syntax};
    end else begin
      err <= err | {ev_coef, ev_syntax};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      core_irq_level <= 1'b0;
    end else begin
      core_irq_level <= |(err & irq_enable);
    end
  end

  assign counter_clear = core_write && (write_index == INDEX_CMD) && write_data[0];

  // COUNTERS
  logic [31:0] vpdu_count;
  logic [31:0] record_count;
  logic [31:0] stall_count;

  always_ff @(posedge clk) begin
    if (reset_core || counter_clear) begin
      vpdu_count <= '0;
    end else if (cnt_vpdu) begin
      vpdu_count <= vpdu_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core || counter_clear) begin
      record_count <= '0;
    end else if (cnt_record) begin
      record_count <= record_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core || counter_clear) begin
      stall_count <= '0;
    end else if (cnt_stall) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // READ CAPTURE
  logic [31:0] core_read_value;

  always_comb begin
    case (read_index)
      INDEX_CTRL: begin
        core_read_value = {31'd0, ctrl_enable};
      end
      INDEX_IRQ_EN: begin
        core_read_value = {30'd0, irq_enable};
      end
      INDEX_ERR: begin
        core_read_value = {30'd0, err};
      end
      INDEX_STATUS: begin
        core_read_value = {29'd0, status};
      end
      INDEX_VPDU_COUNT: begin
        core_read_value = vpdu_count;
      end
      INDEX_RECORD_COUNT: begin
        core_read_value = record_count;
      end
      INDEX_STALL_COUNT: begin
        core_read_value = stall_count;
      end
      default: begin
        core_read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      core_read_hold <= '0;
    end else if (core_read) begin
      core_read_hold <= core_read_value;
    end
  end

endmodule
