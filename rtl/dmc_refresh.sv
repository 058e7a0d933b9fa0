// Per-bank refresh credits

module dmc_refresh
  import dmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // interval and the picked REFpb
  input  logic [15:0]          t_refi,
  input  logic                 clear,
  input  logic                 issued,

  // state of the bank the device refreshes next
  output logic [BankWidth-1:0] ref_bank,
  output logic                 ref_positive,
  output logic                 ref_forced,
  output logic                 ref_room
);

  localparam logic signed [4:0] CreditMax = 5'sd8;
  localparam logic signed [4:0] CreditMin = -5'sd8;

  logic [15:0]          tick_count_q;
  logic signed [4:0]    credit_q [8];
  logic [BankWidth-1:0] pointer_q;

  logic                 tick;
  logic signed [4:0]    credit_next [8];
  logic [BankWidth-1:0] pointer_next;

  // tick every interval, taking a new tREFI at each tick
  assign tick = tick_count_q == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count_q <= '0;
    end else if (tick) begin
      tick_count_q <= t_refi - 16'd1;
    end else begin
      tick_count_q <= tick_count_q - 16'd1;
    end
  end

  // follow the device counter, which names the bank to refresh
  assign pointer_next = clear ? '0 : (issued ? pointer_q + BankWidth'(1) : pointer_q);

  for (genvar b = 0; b < 8; b++) begin : g_credit
    logic gain;
    logic spend;

    assign gain = tick & (credit_q[b] != CreditMax);
    assign spend = issued & (pointer_q == BankWidth'(b)) & (credit_q[b] != CreditMin);

    always_comb begin
      credit_next[b] = credit_q[b];
      if (clear) begin
        credit_next[b] = '0;
      end else if (gain & ~spend) begin
        credit_next[b] = credit_q[b] + 5'sd1;
      end else if (spend & ~gain) begin
        credit_next[b] = credit_q[b] - 5'sd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[b] <= '0;
      end else begin
        credit_q[b] <= credit_next[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
      ref_bank <= '0;
      ref_positive <= 1'b0;
      ref_forced <= 1'b0;
      ref_room <= 1'b0;
    end else begin
      pointer_q <= pointer_next;
      ref_bank <= pointer_next;
      ref_positive <= credit_next[pointer_next] > 5'sd0;
      ref_forced <= credit_next[pointer_next] == CreditMax;
      ref_room <= credit_next[pointer_next] > CreditMin;
    end
  end

endmodule
