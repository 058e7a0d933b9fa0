// Testbench constants and functions

package dmc_tb_pkg;

  // register offsets
  localparam logic [31:0] RegCtrl        = 32'h00;
  localparam logic [31:0] RegStatus      = 32'h04;
  localparam logic [31:0] RegTiming0     = 32'h10;
  localparam logic [31:0] RegTiming1     = 32'h14;
  localparam logic [31:0] RegTiming2     = 32'h18;
  localparam logic [31:0] RegUpdate      = 32'h1C;
  localparam logic [31:0] RegRefresh     = 32'h20;
  localparam logic [31:0] RegUrgent      = 32'h24;
  localparam logic [31:0] RegDeadline0   = 32'h40;
  localparam logic [31:0] RegStatRefresh = 32'h60;
  localparam logic [31:0] RegStatForced  = 32'h64;
  localparam logic [31:0] RegStatMiss    = 32'h68;

  // STATUS fields
  localparam int StatusInitDone     = 0;
  localparam int StatusTrainDone    = 1;
  localparam int StatusPhyInReset   = 2;
  localparam int StatusUpdPending   = 3;
  localparam int StatusUnderflow    = 4;
  localparam int StatusWarmStart    = 16;

  // AXI responses
  localparam logic [1:0] RespOkay   = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  // device timing reset values in core cycles
  localparam int ResetRefi = 536;

  // what the device expects after the next core reset
  localparam int ResetCold   = 0;
  localparam int ResetWarm   = 1;
  localparam int ResetEither = 2;

  // cold-start waits of the device, in core cycles
  localparam int TInit1  = 14;
  localparam int TInit3  = 27500;
  localparam int TInit5  = 1375;
  localparam int TZqInit = 138;
  localparam int TMrw    = 5;
  localparam int TMrr    = 2;
  localparam int TCcd    = 4;

  // read return outside the controller: RL plus this many cycles in the PHY
  localparam int ReadLatency  = 3;
  localparam int PhyReadDelay = 2;

  // hold of a unit's fill notice after its second row write, the read latency's own term
  localparam int FillHold = 3;

  // device content before any write, per 8-byte beat address (addr[27:3])
  function automatic logic [63:0] fill_pattern(logic [24:0] beat_addr);
    logic [63:0] product;
    product = {39'd0, beat_addr} * 64'h9E37_79B9_7F4A_7C15;
    return product ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  // merge write data into a beat, strobe bit set means the byte is written
  function automatic logic [63:0] merge_bytes(logic [63:0] old_data, logic [63:0] new_data,
                                              logic [7:0] strobe);
    logic [63:0] result;
    result = old_data;
    for (int b = 0; b < 8; b++) begin
      if (strobe[b]) begin
        result[b*8 +: 8] = new_data[b*8 +: 8];
      end
    end
    return result;
  endfunction

  // bench random numbers, independent of the simulator's seed
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // byte address of one unit beat on the device
  function automatic logic [31:0] dram_address(int bank, int row, int col, int beat = 0);
    return (32'(row) << 14) | (32'(bank) << 11) | (32'(col) << 5) | (32'(beat) << 3);
  endfunction

  // report a failure, the first one ends the run
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
  endfunction

endpackage
