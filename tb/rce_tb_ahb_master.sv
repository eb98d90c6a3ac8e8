// AHB-Lite master for the register tests
`timescale 1ns / 1ps
module rce_tb_ahb_master (
  input logic hclk,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  input logic hreadyout,
  input logic [31:0] hrdata,
  input logic hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    bit sel;
    bit write;
    logic [1:0] trans;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    int waits;
  } xfer_t;

  xfer_t xfers [$];

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic idle_bus();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
  endtask

  task automatic present(xfer_t x);
    hsel = x.sel;
    haddr = x.addr;
    htrans = x.trans;
    hwrite = x.write;
    hsize = x.size;
  endtask

  // Runs xfers back to back: each address phase overlaps the data phase of the one before.
  // With now set, the first address phase is driven at once, so it can meet the first edge after a reset.
  task automatic run(bit now = 0);
    int next;
    int current;
    bit owns_data;
    next = 0;
    current = -1;
    owns_data = 0;
    if (!now) @(negedge hclk);
    if (xfers.size() > 0) begin
      present(xfers[0]);
      next = 1;
    end
    while (current < xfers.size()) begin
      @(posedge hclk);
      if (hreadyout) begin
        if (current >= 0 && owns_data) begin
          xfers[current].rdata = hrdata;
          xfers[current].error = hresp;
        end
        current++;
        owns_data = current < xfers.size() && xfers[current].sel && xfers[current].trans[1];
        if (current >= xfers.size()) break;
      end else if (current >= 0) begin
        xfers[current].waits++;
      end
      @(negedge hclk);
      if (hreadyout) begin
        hwdata = xfers[current].wdata;
        if (next < xfers.size()) begin
          present(xfers[next]);
          next++;
        end else begin
          idle_bus();
        end
      end
    end
    @(negedge hclk);
    idle_bus();
  endtask

  task automatic add(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                     logic [1:0] trans = NONSEQ, bit sel = 1);
    xfer_t x;
    x.sel = sel;
    x.write = write;
    x.trans = trans;
    x.addr = addr;
    x.size = size;
    x.wdata = wdata;
    x.rdata = '0;
    x.error = 0;
    x.waits = 0;
    xfers.push_back(x);
  endtask

  task automatic clear();
    xfers.delete();
  endtask

endmodule
