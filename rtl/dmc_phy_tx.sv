// PHY transmit registers

module dmc_phy_tx
  import dmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  // slot, mask and btag are not sent to the device
  /* verilator lint_off UNUSEDSIGNAL */
  input  cmd_t        cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cmd_cke,
  input  logic        wb_beat_valid,
  input  logic [63:0] wb_beat_data,
  input  logic [7:0]  wb_beat_mask,
  output logic        phy_cke,
  output logic        phy_cs_n,
  output logic [19:0] phy_ca,
  output logic [63:0] phy_wdata,
  output logic [7:0]  phy_wmask,
  output logic        phy_wvalid
);

  // Resynchronize the reset so that its assertion also falls on a clock edge.
  // A reset taken straight from the asynchronous tree could catch some bits of
  // a command and not others.
  logic reset_sync_n;

  dmc_sync #(.WIDTH(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_n)
  );

  // encode rising and falling CA words
  logic       select;
  logic [9:0] rise;
  logic [9:0] fall;

  always_comb begin
    select = cmd_valid;
    rise   = '0;
    fall   = '0;
    unique case (cmd.kind)
      CMD_MRW: begin
        rise[9:4] = cmd.ma[5:0];
        fall[1:0] = cmd.ma[7:6];
        fall[9:2] = cmd.op;
      end
      CMD_MRR: begin
        rise[3]   = 1'b1;
        rise[9:4] = cmd.ma[5:0];
        fall[1:0] = cmd.ma[7:6];
      end
      CMD_REFPB: begin
        rise[2] = 1'b1;
      end
      CMD_REFAB: begin
        rise[2] = 1'b1;
        rise[3] = 1'b1;
      end
      CMD_ACT: begin
        rise[1]   = 1'b1;
        rise[6:2] = cmd.row[12:8];
        rise[9:7] = cmd.bank;
        fall[7:0] = cmd.row[7:0];
        fall[8]   = cmd.row[13];
      end
      CMD_WR: begin
        rise[0]   = 1'b1;
        rise[9:7] = cmd.bank;
        fall[6:1] = cmd.col;
      end
      CMD_RD: begin
        rise[0]   = 1'b1;
        rise[2]   = 1'b1;
        rise[9:7] = cmd.bank;
        fall[6:1] = cmd.col;
      end
      CMD_PRE: begin
        rise[1:0] = 2'b11;
        rise[3]   = 1'b1;
        rise[9:7] = cmd.bank;
      end
      CMD_PREAB: begin
        rise[1:0] = 2'b11;
        rise[3]   = 1'b1;
        rise[4]   = 1'b1;
      end
      CMD_NOP: begin
        rise[2:0] = 3'b111;
      end
      default: begin
        select = 1'b0;
      end
    endcase
    if (!select) begin
      rise = '0;
      fall = '0;
    end
  end

  // command and write registers, reset on a clock edge only
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      phy_cke    <= 1'b0;
      phy_cs_n   <= 1'b1;
      phy_ca     <= '0;
      phy_wvalid <= 1'b0;
      phy_wmask  <= '1;
      phy_wdata  <= '0;
    end else begin
      phy_cke    <= cmd_cke;
      phy_cs_n   <= !select;
      phy_ca     <= {fall, rise};
      phy_wvalid <= wb_beat_valid;
      phy_wmask  <= wb_beat_valid ? wb_beat_mask : '1;
      phy_wdata  <= wb_beat_data;
    end
  end

endmodule
