// AHB-Lite slave with the global registers and the eight lane windows. Global registers answer
// in the first data-phase cycle, lane windows wait for the crossing to the core. The address
// phase is taken in every cycle with hready high, and its valid flag is cleared by the hresetn
// port itself rather than by the synchronized reset, so a transfer in the first cycle after
// hresetn rises is kept and waits with hreadyout low until the synchronized reset has acted
// and ended.
module top_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // lane window crossing
  output logic        cross_start,
  output logic [2:0]  cross_lane,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ready,
  input  logic        cross_done,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata,

  // status from the core, synchronized
  input  logic        core_ready,
  input  logic [7:0]  irq_status,
  output logic        solver_enable,
  input  logic        solver_busy,
  input  logic [2:0]  solver_lane
);

  localparam logic [31:0] IDENTIFIER = 32'h444D5401;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [1:0]  SEQ = 2'b11;

  // register word addresses
  localparam logic [12:0] ID_WORD = 13'd0;
  localparam logic [12:0] IRQ_STATUS_WORD = 13'd1;
  localparam logic [12:0] IRQ_MASK_WORD = 13'd2;
  localparam logic [12:0] SOLVER_WORD = 13'd3;
  localparam logic [12:0] CORE_STATUS_WORD = 13'd4;

  // address phase
  logic        access_valid;
  logic [15:0] access_addr;
  logic        access_write;
  logic        access_size_ok;
  logic        quick;
  logic        address_phase;
  logic        address_global;
  logic        address_size_ok;

  assign address_phase = hsel & (htrans == NONSEQ || htrans == SEQ);
  assign address_global = !haddr[15];
  assign address_size_ok = hsize == 3'd2;

  // Cleared by hresetn directly, so this flag is defined in reset and is set by a transfer
  // that arrives before the synchronized reset has ended
  always_ff @(posedge hclk) begin
    if (!hresetn)
      access_valid <= 1'b0;
    else if (hready)
      access_valid <= address_phase;
  end

  // A transfer taken after a short hresetn pulse waits until the synchronized reset has acted,
  // three edges after the pin, so that the reset comes before the transfer is answered. The
  // wait is counted rather than ended by the synchronized reset alone, because a pulse that
  // only this flop catches would otherwise hold hreadyout low for good.
  logic [1:0] reset_wait;
  logic       reset_pending;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      reset_wait <= 2'd3;
    else if (!rst_n)
      reset_wait <= 2'd0;
    else if (reset_wait != 2'd0)
      reset_wait <= reset_wait - 2'd1;
  end

  assign reset_pending = reset_wait != 2'd0;

  always_ff @(posedge hclk) begin
    if (hready) begin
      access_addr <= haddr;
      access_write <= hwrite;
      access_size_ok <= address_size_ok;
    end
  end

  // a global register access taken while the slave runs answers without wait states
  always_ff @(posedge hclk) begin
    if (!rst_n)
      quick <= 1'b0;
    else if (hready)
      quick <= address_phase & address_global & address_size_ok & !reset_pending;
  end

  // data phase
  logic        access_global;
  logic [12:0] access_word;
  logic        done;
  logic        error;
  logic        crossing;
  logic        finishing;

  assign access_global = !access_addr[15];
  assign access_word = access_addr[14:2];
  assign hreadyout = !access_valid | quick | done;
  assign hresp = access_valid & error;
  assign finishing = access_valid & hreadyout;

  // Response flags. Every access that is not quick is decided here once the slave runs, and an
  // ERROR takes one cycle with hreadyout low before the cycle that ends it.
  always_ff @(posedge hclk) begin
    if (!rst_n || reset_pending || !access_valid || finishing) begin
      done <= 1'b0;
      error <= 1'b0;
      crossing <= 1'b0;
    end
    else if (error) begin
      done <= 1'b1;
    end
    else if (crossing) begin
      if (cross_done) begin
        crossing <= 1'b0;
        done <= !cross_error;
        error <= cross_error;
      end
    end
    else if (!access_size_ok) begin
      error <= 1'b1;
    end
    else if (access_global) begin
      done <= 1'b1;
    end
    else if (!core_ready) begin
      error <= 1'b1;
    end
    else if (cross_ready) begin
      crossing <= 1'b1;
    end
  end

  // lane window request
  assign cross_start = rst_n & !reset_pending & access_valid & !quick & !done & !error & !crossing & access_size_ok & !access_global & core_ready & cross_ready;
  assign cross_lane = access_addr[14:12];
  assign cross_write = access_write;
  assign cross_addr = access_addr[11:0];
  assign cross_wdata = hwdata;

  // global registers
  logic [7:0] irq_mask;
  logic       global_write;

  assign global_write = finishing & access_global & access_write & access_size_ok & !error;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_mask <= 8'd0;
      solver_enable <= 1'b0;
    end
    else if (global_write) begin
      if (access_word == IRQ_MASK_WORD)
        irq_mask <= hwdata[7:0];
      if (access_word == SOLVER_WORD)
        solver_enable <= hwdata[0];
    end
  end

  // read data
  logic [7:0]  irq_visible;
  logic [31:0] global_rdata;
  logic [31:0] window_rdata;

  assign irq_visible = irq_status & {8{core_ready}};

  always_comb begin
    case (access_word)
      ID_WORD:          global_rdata = IDENTIFIER;
      IRQ_STATUS_WORD:  global_rdata = {24'd0, irq_visible};
      IRQ_MASK_WORD:    global_rdata = {24'd0, irq_mask};
      SOLVER_WORD:      global_rdata = {19'd0, solver_busy & core_ready, 1'b0, solver_lane & {3{core_ready}}, 7'd0, solver_enable};
      CORE_STATUS_WORD: global_rdata = {31'd0, core_ready};
      default:          global_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n)
      window_rdata <= 32'd0;
    else if (crossing && cross_done)
      window_rdata <= cross_rdata;
  end

  assign hrdata = access_global ? global_rdata : window_rdata;

  // interrupt
  always_ff @(posedge hclk) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(irq_visible & irq_mask);
  end

endmodule
