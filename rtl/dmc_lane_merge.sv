// Lane merge and read training

module dmc_lane_merge
  import dmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phy_rst_n,
  input  logic                 init_done,
  input  logic                 cmd_valid,
  // only the kind and the slot are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cmd_t                 cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           lane_pop,
  output logic [3:0]           lane_drain,
  input  logic [15:0]          lane_pop_data [4],
  input  logic [3:0]           lane_empty,
  input  logic [3:0]           lane_wr_active,
  input  logic [3:0]           lane_overflow,
  input  logic                 retrain,
  output logic                 rd_allowed,
  output logic                 train_req,
  output logic                 train_done,
  output logic [5:0]           trained_latency,
  output logic                 lane_underflow,
  output logic                 rb_wr_valid,
  output logic [SlotWidth-1:0] rb_wr_slot,
  output logic                 rb_wr_half,
  output logic [127:0]         rb_wr_data,
  output logic                 rb_wr_err,
  output logic                 lane_fault,
  input  logic                 fill_pending
);

  localparam int DrainCycles = 48;

  // Accept a trained latency of up to 36 cycles, a PHY delay of 31 cycles plus its phase,
  // the synchronizer, the margin and one late resolution in training.
  localparam int LatencyLimit = 36;

  // At one READ every four cycles, 9 reads wait for their pops at the longest latency.
  localparam int FifoDepth = 10;

  typedef enum logic [2:0] {
    DRAIN,
    TRAIN_REQ,
    MEASURE,
    TRAIN_POP,
    READY,
    QUIESCE
  } state_e;

  state_e state;
  state_e state_next;

  // commands seen on the scheduler register, one cycle ahead of the pins
  logic read_issue;
  logic mrr_issue;

  assign read_issue = cmd_valid && cmd.kind == CMD_RD;
  assign mrr_issue  = cmd_valid && cmd.kind == CMD_MRR;

  // pop sequencer state
  logic                 seq_active;
  logic [1:0]           seq_beat;
  logic                 seq_discard;
  logic [SlotWidth-1:0] seq_slot;
  logic                 seq_err;

  // lane health
  logic lanes_ok;
  logic underflow;
  logic data_fault;
  logic read_hit;

  assign lanes_ok   = phy_rst_n && &lane_wr_active;
  assign underflow  = seq_active && !seq_discard && |lane_empty;
  assign data_fault = (state == READY || state == QUIESCE) && lanes_ok && (underflow || |lane_overflow);
  assign read_hit   = !lanes_ok || data_fault;
  assign lane_fault = read_hit;

  // count the clean drain
  logic [5:0] drain_count;
  logic       drain_done;

  assign drain_done = state == DRAIN && drain_count == 6'(DrainCycles - 1) && lanes_ok && !read_issue && !mrr_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (state != DRAIN || !lanes_ok || read_issue || mrr_issue) begin
      drain_count <= '0;
    end else if (drain_count != 6'(DrainCycles - 1)) begin
      drain_count <= drain_count + 6'd1;
    end
  end

  // measure arrival of the calibration read, counted from the MRR on the pins
  logic [5:0] measure_count;
  logic [3:0] lane_seen;
  logic       all_seen;
  logic       measure_end;
  logic       measure_timeout;

  assign all_seen        = &(lane_seen | ~lane_empty);
  assign measure_end     = state == MEASURE && all_seen && measure_count != 6'(LatencyLimit);
  assign measure_timeout = state == MEASURE && measure_count == 6'(LatencyLimit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_count <= '0;
      lane_seen     <= '0;
    end else if (state == MEASURE) begin
      measure_count <= measure_count + 6'd1;
      lane_seen     <= lane_seen | ~lane_empty;
    end else begin
      measure_count <= '0;
      lane_seen     <= '0;
    end
  end

  // Set the common pop time one cycle after the latest lane. The sequencer
  // is started from the delay line one cycle before its first pop.
  logic [5:0] pop_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_tap         <= '0;
      trained_latency <= '0;
    end else if (measure_end) begin
      pop_tap         <= measure_count;
      trained_latency <= measure_count + 6'd1;
    end
  end

  // training pops are dropped, and an empty lane among them trains again
  logic train_pop_done;
  logic train_pop_fault;

  assign train_pop_fault = state == TRAIN_POP && seq_active && |lane_empty;
  assign train_pop_done  = state == TRAIN_POP && seq_active && seq_beat == 2'd3;

  // A READ picked from tracker flags registered while rd_allowed was still high
  // reaches the command register two cycles after rd_allowed falls, one cycle in
  // the flag register and one in the pick register, so rd_allowed is kept for two
  // cycles and quiet waits for both to be low.
  logic [1:0] allowed_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed_history <= '0;
    end else begin
      allowed_history <= {allowed_history[0], rd_allowed};
    end
  end

  // Count as quiet only once no fill notice is held, because the drain clears
  // overflow and would hide a flag still due for the last read.
  logic fifo_empty;
  logic quiet;

  assign quiet = !read_issue && !(|allowed_history) && fifo_empty && !fill_pending && !seq_active;

  always_comb begin
    state_next = state;
    unique case (state)
      DRAIN: begin
        if (drain_done && init_done) begin
          state_next = TRAIN_REQ;
        end
      end
      TRAIN_REQ: begin
        if (!lanes_ok) begin
          state_next = DRAIN;
        end else if (mrr_issue) begin
          state_next = MEASURE;
        end
      end
      MEASURE: begin
        if (!lanes_ok || measure_timeout) begin
          state_next = DRAIN;
        end else if (measure_end) begin
          state_next = TRAIN_POP;
        end
      end
      TRAIN_POP: begin
        if (!lanes_ok || train_pop_fault) begin
          state_next = DRAIN;
        end else if (train_pop_done) begin
          state_next = READY;
        end
      end
      READY: begin
        if (read_hit) begin
          state_next = DRAIN;
        end else if (retrain) begin
          state_next = QUIESCE;
        end
      end
      QUIESCE: begin
        if (read_hit || quiet) begin
          state_next = DRAIN;
        end
      end
      default: begin
        state_next = DRAIN;
      end
    endcase
  end

  logic drain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= DRAIN;
      rd_allowed <= 1'b0;
      train_req  <= 1'b0;
      train_done <= 1'b0;
      drain_q    <= 1'b1;
    end else begin
      state      <= state_next;
      rd_allowed <= state_next == READY;
      train_req  <= state_next == TRAIN_REQ;
      train_done <= state_next == READY;
      drain_q    <= state_next == DRAIN || state_next == TRAIN_REQ;
    end
  end

  assign lane_drain = {4{drain_q}};
  assign lane_pop   = {4{seq_active}};

  // report lost lane data until software retrains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_underflow <= 1'b0;
    end else if (data_fault) begin
      lane_underflow <= 1'b1;
    end else if (retrain) begin
      lane_underflow <= 1'b0;
    end
  end

  // Mark every read in flight when a lane fault or a PHY reset hits it. Such
  // reads still pop and write their slot so that the slot is freed.
  logic read_err;

  assign read_err = read_hit || !(state == READY || state == QUIESCE);

  // delay line of READ issue times
  logic [LatencyLimit-1:0] issue_line;
  logic                    pop_start;

  assign pop_start = issue_line[pop_tap];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_line <= '0;
    end else begin
      issue_line <= {issue_line[LatencyLimit-2:0], read_issue};
    end
  end

  // reads in flight, in issue order
  logic [SlotWidth-1:0] fifo_slot [FifoDepth];
  logic [FifoDepth-1:0] fifo_err;
  logic [3:0]           fifo_wr;
  logic [3:0]           fifo_rd;

  assign fifo_empty = fifo_wr == fifo_rd;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      fifo_slot[fifo_wr] <= cmd.slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr  <= '0;
      fifo_rd  <= '0;
      fifo_err <= '0;
    end else begin
      if (read_issue) begin
        fifo_wr <= (fifo_wr == 4'(FifoDepth - 1)) ? 4'd0 : fifo_wr + 4'd1;
      end
      if (pop_start) begin
        fifo_rd <= (fifo_rd == 4'(FifoDepth - 1)) ? 4'd0 : fifo_rd + 4'd1;
      end
      for (int i = 0; i < FifoDepth; i++) begin
        if (read_issue && fifo_wr == 4'(i)) begin
          fifo_err[i] <= read_err;
        end else if (read_hit) begin
          fifo_err[i] <= 1'b1;
        end
      end
    end
  end

  // pop four beats of a read, or of the calibration read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active  <= 1'b0;
      seq_beat    <= '0;
      seq_discard <= 1'b0;
      seq_slot    <= '0;
      seq_err     <= 1'b0;
    end else if (pop_start) begin
      seq_active  <= 1'b1;
      seq_beat    <= '0;
      seq_discard <= 1'b0;
      seq_slot    <= fifo_slot[fifo_rd];
      seq_err     <= fifo_err[fifo_rd] || read_hit;
    end else if (measure_end) begin
      seq_active  <= 1'b1;
      seq_beat    <= '0;
      seq_discard <= 1'b1;
      seq_err     <= 1'b0;
    end else if (seq_active) begin
      seq_active  <= seq_beat != 2'd3;
      seq_beat    <= seq_beat + 2'd1;
      seq_err     <= seq_err || read_hit;
    end
  end

  // merge register takes the popped lane words directly
  logic [63:0]  popped;
  logic [63:0]  merge_word;
  logic [63:0]  pair_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      popped[8*lane +: 8]      = lane_empty[lane] ? 8'h00 : lane_pop_data[lane][7:0];
      popped[32 + 8*lane +: 8] = lane_empty[lane] ? 8'h00 : lane_pop_data[lane][15:8];
    end
  end

  always_ff @(posedge clk) begin
    merge_word <= popped;
    pair_word  <= merge_word;
  end

  assign rb_wr_data = {merge_word, pair_word};

  // write a row after each odd beat
  logic beat_err;
  logic even_err;

  assign beat_err = seq_err || read_hit || |lane_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_err    <= 1'b0;
      rb_wr_valid <= 1'b0;
      rb_wr_half  <= 1'b0;
      rb_wr_slot  <= '0;
      rb_wr_err   <= 1'b0;
    end else begin
      even_err    <= beat_err;
      rb_wr_valid <= seq_active && !seq_discard && seq_beat[0];
      rb_wr_half  <= seq_beat[1];
      rb_wr_slot  <= seq_slot;
      rb_wr_err   <= beat_err || even_err;
    end
  end

endmodule
