// Write data buffer

module dmc_wbuf
  import dmc_pkg::*;
(
  input  logic                 clk,
  // also the data input of the beat reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // W beats from the front end
  input  logic                 w_valid,
  output logic                 w_ready,
  input  logic [SlotWidth-1:0] w_slot,
  input  logic [1:0]           w_beat,
  input  logic [63:0]          w_data,
  input  logic [7:0]           w_strb,

  // byte masks of partial units
  input  logic                 mask_we,
  input  logic [3:0]           mask_idx,
  input  logic [31:0]          mask_data,

  // WRITE commands and beats to the PHY
  input  logic                 cmd_valid,
  input  cmd_t                 cmd,
  output logic                 beat_valid,
  output logic [63:0]          beat_data,
  output logic [7:0]           beat_mask,

  // slot and mask entry release
  output logic                 rel_valid,
  output logic [SlotWidth-1:0] rel_slot,
  output logic [MaskWidth-1:0] rel_mask
);

  // SRAM 0 holds beats 0 and 2 of every unit, SRAM 1 beats 1 and 3, at rows
  // slot*2 and slot*2+1. A WRITE reads one SRAM per cycle, alternating, so W
  // keeps the other SRAM in every cycle.
  logic [3:0]           read_phase;
  logic [3:0]           out_phase1;
  logic [3:0]           out_phase2;
  logic [SlotWidth-1:0] read_slot;
  logic [MaskWidth-1:0] read_mask_tag;
  logic [31:0]          read_mask;
  logic [7:0]           mask_stage1;
  logic [7:0]           mask_stage2;
  logic [31:0]          mask_store [16];
  logic                 write_cmd;
  logic [1:0]           phy_read;
  logic [7:0]           phy_row;
  logic [63:0]          strobe_bits;
  logic [7:0]           sram_addr [2];
  logic [63:0]          sram_rdata [2];
  logic [7:0]           lane_mask;

  assign write_cmd = cmd_valid && (cmd.kind == CMD_WR);

  // Reset the beat sequence on clock edges only, from the core reset through two flops, so
  // that the PHY registers never see beat valid, data select or mask change between edges.
  // A W write cut by a core reset just before edge 0 can corrupt the row read at edge 1,
  // and this reset may first act at edge 3, when that beat reaches the PHY registers. The
  // phases are therefore also qualified by a flop that the core reset clears at once, so
  // every beat read from edge 1 on leaves invalid and the PHY sends it with all bytes masked.
  logic sync_rst_n;
  logic read_allowed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_allowed_q <= 1'b0;
    end else begin
      read_allowed_q <= 1'b1;
    end
  end

  dmc_sync #(.WIDTH(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (sync_rst_n)
  );

  // Sequence the four beat reads
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      read_phase <= '0;
      out_phase1 <= '0;
      out_phase2 <= '0;
    end else begin
      read_phase <= read_allowed_q ? (write_cmd ? 4'b0001 : {read_phase[2:0], 1'b0}) : '0;
      out_phase1 <= read_allowed_q ? read_phase : '0;
      out_phase2 <= out_phase1;
    end
  end

  // Release the slot after the last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= read_phase[3];
    end
  end

  // Latch the slot and the byte mask of the command
  always_ff @(posedge clk) begin
    if (write_cmd) begin
      read_slot     <= cmd.slot;
      read_mask_tag <= cmd.mask;
      read_mask     <= cmd.mask[4] ? mask_store[cmd.mask[3:0]] : 32'hffff_ffff;
    end
    if (read_phase[3]) begin
      rel_slot <= read_slot;
      rel_mask <= read_mask_tag;
    end
  end

  // Store partial-unit masks
  always_ff @(posedge clk) begin
    if (mask_we) begin
      mask_store[mask_idx] <= mask_data;
    end
  end

  // Pipeline the beat masks beside the data
  always_comb begin
    lane_mask = read_mask[7:0];
    for (int k = 1; k < 4; k++) begin
      if (read_phase[k]) begin
        lane_mask = read_mask[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_stage1 <= ~lane_mask;
    mask_stage2 <= mask_stage1;
  end

  // Share the ports, PHY reads first
  assign phy_read[0] = read_phase[0] || read_phase[2];
  assign phy_read[1] = read_phase[1] || read_phase[3];
  assign phy_row     = {read_slot, read_phase[2] || read_phase[3]};
  assign w_ready     = !phy_read[w_beat[0]];

  for (genvar b = 0; b < 8; b++) begin : g_strobe
    assign strobe_bits[8*b +: 8] = {8{w_strb[b]}};
  end

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic write_here;

    assign write_here   = w_valid && (w_beat[0] == s[0]) && !phy_read[s];
    assign sram_addr[s] = phy_read[s] ? phy_row : {w_slot, w_beat[1]};

    dmc_sram_256x64 u_sram (
      .clk      (clk),
      .enable   (phy_read[s] || write_here),
      .write    (!phy_read[s]),
      .addr     (sram_addr[s]),
      .wdata    (w_data),
      .bit_mask (strobe_bits),
      .rdata    (sram_rdata[s])
    );
  end

  // Present beats 0 to 3 three cycles after the command
  assign beat_valid = |out_phase2;
  assign beat_data  = (out_phase2[1] || out_phase2[3]) ? sram_rdata[1] : sram_rdata[0];
  assign beat_mask  = mask_stage2;

  logic unused_cmd;
  assign unused_cmd = ^{cmd.bank, cmd.row, cmd.col, cmd.ma, cmd.op, cmd.btag};

endmodule
