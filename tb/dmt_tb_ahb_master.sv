`timescale 1ns/1ps

// AHB-Lite master with pipelined transfers and a response check
module dmt_tb_ahb_master (
  input  logic        hclk,
  input  logic        master_reset_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int SLOTS = 64;

  logic        slot_write [SLOTS];
  logic [15:0] slot_addr [SLOTS];
  logic [2:0]  slot_size [SLOTS];
  logic [31:0] slot_wdata [SLOTS];
  logic [31:0] slot_rdata [SLOTS];
  logic        slot_error [SLOTS];
  int          slot_address_cycle [SLOTS];
  int          slot_done_cycle [SLOTS];

  int   issue_count = 0;
  int   issue_next = 0;
  int   done_count = 0;
  logic cancel_on_error = 1'b0;
  logic lock = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   wait_cycles = 0;
  int   timeout_cycles = 2000;
  int   reset_release_cycle = -1;
  logic was_reset = 1'b1;

  logic address_active = 1'b0;
  int   address_slot;
  logic data_active = 1'b0;
  int   data_slot;
  logic error_first = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
  end

  // transfer pipeline
  always @(posedge hclk) begin
    cycle <= cycle + 1;
    was_reset <= !master_reset_n;
    if (master_reset_n && was_reset) reset_release_cycle <= cycle;
    if (!master_reset_n) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      address_active <= 1'b0;
      data_active <= 1'b0;
      error_first <= 1'b0;
      if (data_active || address_active || issue_next != issue_count) begin
        for (int i = done_count; i < issue_count; i++) begin
          slot_error[i] = 1'b1;
          slot_done_cycle[i] = -1;
        end
        issue_next <= issue_count;
        done_count <= issue_count;
      end
    end else if (hready) begin
      error_first <= 1'b0;
      wait_cycles <= 0;
      if (data_active) begin
        slot_rdata[data_slot] <= hrdata;
        slot_error[data_slot] <= hresp;
        slot_done_cycle[data_slot] <= cycle;
        done_count <= done_count + 1;
      end
      data_active <= address_active;
      data_slot <= address_slot;
      if (address_active) hwdata <= slot_wdata[address_slot];

      if (issue_next < issue_count) begin
        hsel <= 1'b1;
        haddr <= slot_addr[issue_next];
        htrans <= 2'b10;
        hwrite <= slot_write[issue_next];
        hsize <= slot_size[issue_next];
        address_active <= 1'b1;
        address_slot <= issue_next;
        slot_address_cycle[issue_next] <= cycle;
        issue_next <= issue_next + 1;
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        address_active <= 1'b0;
      end
    end else begin
      wait_cycles <= wait_cycles + 1;
      if (wait_cycles == timeout_cycles) begin
        $display("BENCH FAIL AHB data phase stretched beyond %0d cycles", timeout_cycles);
        errors <= errors + 1;
      end
      if (data_active && hresp) begin
        error_first <= 1'b1;

        // the master may withdraw the next transfer in the first ERROR cycle
        if (cancel_on_error && address_active) begin
          hsel <= 1'b0;
          htrans <= 2'b00;
          address_active <= 1'b0;
          issue_next <= address_slot;
        end
      end
    end
  end

  // two-cycle ERROR response
  always @(posedge hclk) begin
    if (master_reset_n) begin
      if (hresp && !data_active) begin
        $display("BENCH FAIL hresp high outside a data phase at hclk cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (error_first && !(hresp && hready)) begin
        $display("BENCH FAIL ERROR response not completed in its second cycle at hclk cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (hresp && hready && !error_first) begin
        $display("BENCH FAIL one-cycle ERROR response at hclk cycle %0d", cycle);
        errors <= errors + 1;
      end
    end
  end

  task automatic queue(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    if (issue_count >= SLOTS) begin
      $display("BENCH FAIL AHB master queue overrun");
      $finish;
    end
    slot_write[issue_count] = write;
    slot_addr[issue_count] = addr;
    slot_wdata[issue_count] = wdata;
    slot_size[issue_count] = size;
    slot_error[issue_count] = 1'b0;
    issue_count++;
  endtask

  // start the queued transfers and return at once
  task automatic begin_batch();
    @(negedge hclk);
    while (lock) @(negedge hclk);
    lock = 1'b1;
    issue_count = 0;
    issue_next = 0;
    done_count = 0;
  endtask

  task automatic wait_batch();
    while (done_count != issue_count) @(negedge hclk);
    lock = 1'b0;
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output logic error);
    begin_batch();
    queue(write, addr, wdata, size);
    wait_batch();
    rdata = slot_rdata[0];
    error = slot_error[0];
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    access(1'b1, addr, wdata, 3'd2, rdata, error);
    if (error) begin
      $display("BENCH FAIL AHB write to 0x%04h ended with ERROR", addr);
      errors++;
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    logic error;
    access(1'b0, addr, 32'd0, 3'd2, rdata, error);
    if (error) begin
      $display("BENCH FAIL AHB read of 0x%04h ended with ERROR", addr);
      errors++;
    end
  endtask

endmodule
