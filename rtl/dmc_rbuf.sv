// Read data buffer

module dmc_rbuf
  import dmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // capture writes from the lane merge
  input  logic                 wr_valid,
  input  logic [SlotWidth-1:0] wr_slot,
  input  logic                 wr_half,
  input  logic [127:0]         wr_data,
  input  logic                 wr_err,

  // fill notice to the front end
  output logic                 fill_valid,
  output logic [SlotWidth-1:0] fill_slot,
  output logic                 fill_err,

  // lane faults during the notice hold
  input  logic                 lane_fault,
  output logic                 fill_pending,

  // R reads
  input  logic                 rd_req,
  input  logic [SlotWidth-1:0] rd_slot,
  input  logic                 rd_half,
  output logic                 rd_grant,
  output logic [127:0]         rd_data,
  output logic                 rd_data_valid
);

  logic       half0_err;
  logic [2:0] notice_delay;
  logic       grant_stage;
  logic [7:0] sram_addr;

  // Give the port to capture writes first
  assign rd_grant  = rd_req && !wr_valid;
  assign sram_addr = wr_valid ? {wr_slot, wr_half} : {rd_slot, rd_half};

  // SRAM 0 holds bits 63:0 of a row, SRAM 1 bits 127:64
  for (genvar s = 0; s < 2; s++) begin : g_sram
    dmc_sram_256x64 u_sram (
      .clk      (clk),
      .enable   (wr_valid || rd_req),
      .write    (wr_valid),
      .addr     (sram_addr),
      .wdata    (wr_data[64*s +: 64]),
      .bit_mask ({64{1'b1}}),
      .rdata    (rd_data[64*s +: 64])
    );
  end

  // Hold the fill notice three cycles after the second row is written, because an
  // overrun of the last beat with a late pointer step is flagged only in the third.
  // A lane fault in the write cycle or the hold marks the unit.
  assign fill_pending = (wr_valid && wr_half) || |notice_delay;

  // Report a slot once its second half is written and held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_delay  <= '0;
      fill_valid    <= 1'b0;
      fill_err      <= 1'b0;
      half0_err     <= 1'b0;
      grant_stage   <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      notice_delay[0] <= wr_valid && wr_half;
      notice_delay[1] <= notice_delay[0];
      notice_delay[2] <= notice_delay[1];
      fill_valid      <= notice_delay[2];
      if (wr_valid && !wr_half) begin
        half0_err <= wr_err;
      end
      if (wr_valid && wr_half) begin
        fill_err <= wr_err || half0_err || lane_fault;
      end else if (fill_pending && lane_fault) begin
        fill_err <= 1'b1;
      end
      grant_stage   <= rd_grant;
      rd_data_valid <= grant_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_half) begin
      fill_slot <= wr_slot;
    end
  end

endmodule
