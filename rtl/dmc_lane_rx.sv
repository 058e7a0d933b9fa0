// Lane receive buffer

module dmc_lane_rx (
  input  logic        rd_clk,
  input  logic        wr_rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_valid,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  input  logic        drain,
  output logic [15:0] pop_data,
  output logic        empty,
  output logic        wr_active,
  output logic        overflow
);

  // write side on rd_clk
  logic [15:0] entry [8];
  logic [7:0]  entry_lap;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_seen;
  logic [3:0]  rd_bin_seen;
  logic        wr_alive;
  logic        wr_limit;
  logic        wr_take;

  // Write without waiting for the returned read pointer. The fixed pop time
  // frees every entry before it is reused, whereas the returned pointer lags
  // by up to four cycles and would stall a continuous burst stream. The
  // pointer only stops the writer before the 4-bit distance would wrap.
  assign rd_bin_seen[3] = rd_gray_seen[3];
  assign rd_bin_seen[2] = ^rd_gray_seen[3:2];
  assign rd_bin_seen[1] = ^rd_gray_seen[3:1];
  assign rd_bin_seen[0] = ^rd_gray_seen[3:0];

  assign wr_bin_next = wr_bin + 4'd1;
  assign wr_limit    = wr_bin_next == rd_bin_seen;
  assign wr_take     = wr_alive && lane_valid && !wr_limit;

  // store the beat with the lap of the pointer that wrote it
  always_ff @(posedge rd_clk) begin
    if (wr_take) begin
      entry[wr_bin[2:0]]     <= lane_data;
      entry_lap[wr_bin[2:0]] <= wr_bin[3];
    end
  end

  // advance the write pointer
  always_ff @(posedge rd_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
      wr_bin   <= '0;
      wr_gray  <= '0;
    end else begin
      wr_alive <= 1'b1;
      if (wr_take) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // read pointer into rd_clk
  logic [3:0] rd_gray;

  dmc_sync #(.WIDTH(4)) u_rd_ptr_sync (
    .clk   (rd_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  // write pointer and write-side state into clk
  logic [3:0] wr_gray_seen;

  dmc_sync #(.WIDTH(4)) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  dmc_sync #(.WIDTH(1)) u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_alive),
    .q     (wr_active)
  );

  // convert the write pointer for draining and the fill check
  logic [3:0] wr_bin_seen;

  assign wr_bin_seen[3] = wr_gray_seen[3];
  assign wr_bin_seen[2] = ^wr_gray_seen[3:2];
  assign wr_bin_seen[1] = ^wr_gray_seen[3:1];
  assign wr_bin_seen[0] = ^wr_gray_seen[3:0];

  // core side, held at zero while the write side is in reset
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic       overwritten;

  // An entry whose lap differs from the read pointer has been overwritten
  // by the next lap, so it is reported as missing rather than popped.
  assign overwritten = entry_lap[rd_bin[2:0]] != rd_bin[3];
  assign empty       = !wr_active || rd_gray == wr_gray_seen || overwritten;

  always_comb begin
    rd_bin_next = rd_bin;
    if (!wr_active) begin
      rd_bin_next = '0;
    end else if (drain) begin
      rd_bin_next = wr_bin_seen;
    end else if (pop && !empty) begin
      rd_bin_next = rd_bin + 4'd1;
    end
  end

  // flag more than eight beats waiting, which means an entry was overwritten
  logic [3:0] fill;

  assign fill = wr_bin_seen - rd_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      overflow <= 1'b0;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_bin_next ^ (rd_bin_next >> 1);
      overflow <= wr_active && fill > 4'd8;
    end
  end

  assign pop_data = entry[rd_bin[2:0]];

endmodule
