// Data buffer SRAM, 256 x 64

module dmc_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bit_mask,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  // BIST port tied off, read timing at the default delay setting
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

  // The macro holds its output between reads, so this flop samples it every
  // cycle and keeps the read path free of any mux.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
