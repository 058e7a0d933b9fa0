// AXI4-Lite configuration master

module dmc_tb_cfg_master
  import dmc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        drive_clk,

  output logic [31:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic [31:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int Timeout = 4000;

  // requests from the tests, served one at a time
  int          request_count = 0;
  int          served_count = 0;
  bit          request_write = 1'b0;
  logic [31:0] request_addr = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  logic [31:0] response_data = '0;

  // access in progress
  bit busy = 1'b0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  int waited = 0;

  // values for the inputs, applied at the next falling edge of clk_core
  logic [31:0] awaddr_next = '0;
  logic        awvalid_next = 1'b0;
  logic [31:0] wdata_next = '0;
  logic [3:0]  wstrb_next = '0;
  logic        wvalid_next = 1'b0;
  logic        bready_next = 1'b0;
  logic [31:0] araddr_next = '0;
  logic        arvalid_next = 1'b0;
  logic        rready_next = 1'b0;

  always @(posedge clk) begin
    @(negedge drive_clk);
    awaddr = awaddr_next;
    awvalid = awvalid_next;
    wdata = wdata_next;
    wstrb = wstrb_next;
    wvalid = wvalid_next;
    bready = bready_next;
    araddr = araddr_next;
    arvalid = arvalid_next;
    rready = rready_next;
  end

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  function automatic void finish(logic [31:0] data);
    response_data = data;
    bready_next = 1'b0;
    rready_next = 1'b0;
    busy = 1'b0;
    served_count++;
  endfunction

  // drop the access in progress, for a write that a configuration reset took and never answers
  function automatic void abandon();
    awvalid_next = 1'b0;
    wvalid_next = 1'b0;
    arvalid_next = 1'b0;
    finish('0);
  endfunction

  always @(posedge clk) begin
    if (busy && request_write) begin
      if (bvalid && bready && address_done && data_done) begin
        if (bresp != RespOkay) begin
          fail($sformatf("configuration write to %08h: BRESP %0d", request_addr, bresp));
        end
        finish('0);
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
        awvalid_next = 1'b0;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
        wvalid_next = 1'b0;
      end
    end else if (busy) begin
      if (rvalid && rready && address_done) begin
        if (rresp != RespOkay) begin
          fail($sformatf("configuration read of %08h: RRESP %0d", request_addr, rresp));
        end
        finish(rdata);
      end
      if (arvalid && arready) begin
        address_done = 1'b1;
        arvalid_next = 1'b0;
      end
    end

    if (busy) begin
      waited++;
      if (waited > Timeout) begin
        fail($sformatf("configuration access to %08h not answered", request_addr));
      end
    end else if (served_count != request_count) begin
      busy = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      if (request_write) begin
        awaddr_next = request_addr;
        awvalid_next = 1'b1;
        wdata_next = request_data;
        wstrb_next = request_strobe;
        wvalid_next = 1'b1;
        bready_next = 1'b1;
      end else begin
        araddr_next = request_addr;
        arvalid_next = 1'b1;
        rready_next = 1'b1;
      end
    end
  end

endmodule
