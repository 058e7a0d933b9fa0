// Lane buffer overrun with a late pointer step

`timescale 1ns/1ps

module lane_rx_late_tb;
  localparam real Period = 7.2727;
  localparam real LaneLead = 1.0;

  // Entry to merge register delay: a new beat 1 ns before a core edge is taken at that edge
  // only when the delay is under LaneLead.
  localparam real DataEarly = 0.2;
  localparam real DataLate = 1.5;

  // clk_core, and the lane clock with its rising edges LaneLead before the core edges
  logic clk = 1'b0;
  logic rd_clk = 1'b0;

  initial begin
    forever begin
      #(Period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(Period / 2.0 - LaneLead);
    forever begin
      rd_clk = 1'b1;
      #(Period / 2.0);
      rd_clk = 1'b0;
      #(Period / 2.0);
    end
  end

  logic        wr_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic        pop = 1'b0;
  logic        drain = 1'b0;
  logic [15:0] pop_data;
  logic        empty;
  logic        wr_active;
  logic        overflow;

  dmc_lane_rx dut (
    .rd_clk     (rd_clk),
    .wr_rst_n   (wr_rst_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .clk        (clk),
    .rst_n      (rst_n),
    .pop        (pop),
    .drain      (drain),
    .pop_data   (pop_data),
    .empty      (empty),
    .wr_active  (wr_active),
    .overflow   (overflow)
  );

  int failures = 0;

  // entry paths to the merge register, a transport delay
  real         data_delay = DataEarly;
  logic [15:0] merge_input;

  always @(pop_data) begin
    merge_input <= #(data_delay) pop_data;
  end

  // value that the first synchronizer stage keeps over one edge
  logic [3:0] held;

  // beats popped in one case
  logic [15:0] popped [16];
  int          count;

  function automatic logic [15:0] beat(int index);
    return 16'hB000 | 16'(index);
  endfunction

  // One case: beats 0 to 7 fill entries 0 to 7, then beat 8 overwrites entry 0 on the lane
  // edge 1 ns before the core edge that ends the pop of entry 0, or shift lane edges later.
  // A shift of 1 writes just after the pop, which is no overrun. With late set, the first
  // stage of the write pointer synchronizer keeps its old value over the core edge after
  // the write. delay is the entry to merge register delay. Under the timing relation a
  // first stage that is late at an edge comes with a delay that misses that edge.
  task automatic run_case(string name, bit late, int shift, real delay);
    int          rise;
    int          cycle;
    int          wrong;
    int          first;
    string       line;
    string       stage;

    stage = late ? "late" : "on time";
    $display("lane_late %s: first stage %s, new beat %0.1f ns after the lane edge at the merge register",
             name, stage, delay);
    data_delay = delay;

    // reset both sides
    wr_rst_n = 1'b0;
    rst_n = 1'b0;
    pop = 1'b0;
    lane_valid = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge rd_clk);
    wr_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // fill entries 0 to 7
    for (int i = 0; i < 8; i++) begin
      @(negedge rd_clk);
      lane_valid = 1'b1;
      lane_data = beat(i);
    end
    @(negedge rd_clk);
    lane_valid = 1'b0;
    repeat (6) @(posedge clk);
    if (empty || overflow) begin
      $display("FAIL lane_late %s: entries 0 to 7 not ready (empty %0b, overflow %0b)", name, empty, overflow);
      failures++;
      return;
    end

    // pop entry 0 in cycle p, while beat 8 overwrites it 1 ns before the edge that ends p
    @(posedge clk);
    #0.1;
    if (shift >= 0) begin
      pop = 1'b1;
    end
    fork
      begin
        @(negedge rd_clk);
        if (shift > 0) begin
          @(negedge rd_clk);
        end
        lane_valid = 1'b1;
        lane_data = beat(8);
        @(posedge rd_clk);
        #0.1;
        if (late) begin
          held = dut.u_wr_ptr_sync.sync_stage1;
          force dut.u_wr_ptr_sync.sync_stage1 = held;
        end
        @(posedge clk);
        #0.5;
        release dut.u_wr_ptr_sync.sync_stage1;
        @(negedge rd_clk);
        lane_valid = 1'b0;
      end
    join_none
    if (shift < 0) begin
      @(posedge clk);
      #0.1;
      pop = 1'b1;
    end

    // pop on, and watch overflow for twelve cycles from p
    rise = -1;
    cycle = 0;
    wrong = 0;
    first = -1;
    count = 0;
    while (cycle < 12) begin
      @(posedge clk);
      if (pop && !empty) begin
        if (merge_input != beat(count)) begin
          wrong++;
          if (first < 0) begin
            first = count;
          end
        end
        popped[count] = merge_input;
        count++;
      end
      if (overflow && rise < 0) begin
        rise = cycle;
        $display("lane_late %s: overflow in p + %0d", name, rise);
      end
      cycle++;
    end
    pop = 1'b0;

    // report what was popped and judge it
    // A wrong beat is a fault only when it passes without overflow. An overrun that the
    // pointers show after the pop took the old beat costs a retry and loses nothing.
    line = "";
    for (int i = 0; i < count; i++) begin
      line = {line, $sformatf(" %04h", popped[i])};
    end
    $display("lane_late %s: popped%s", name, line);
    if (wrong > 0 && rise < 0) begin
      $display("FAIL lane_late %s: the pop of entry %0d took %04h and overflow never rose, a wrong beat passes unflagged",
               name, first, popped[first]);
      failures++;
    end else if (wrong > 0 && rise > 3) begin
      $display("FAIL lane_late %s: overflow rose in p + %0d, later than p + 3", name, rise);
      failures++;
    end else if (wrong > 0) begin
      $display("lane_late %s: wrong beat flagged by overflow in p + %0d", name, rise);
    end else if (shift > 0 && (rise >= 0 || count != 9)) begin
      $display("FAIL lane_late %s: a write just after the pop was taken as an overrun or popped wrong", name);
      failures++;
    end else if (rise >= 0) begin
      $display("lane_late %s: old beat popped, overrun flagged in p + %0d", name, rise);
    end else if (count != 9) begin
      $display("FAIL lane_late %s: %0d beats popped, expected 9", name, count);
      failures++;
    end else begin
      $display("lane_late %s: no overrun, nine beats popped in order", name);
    end
  endtask

  // +broken runs the late first stage with a new beat that reaches the merge register
  // at the same edge, which the timing relation excludes.
  initial begin
    $display("lane_late: lane edges %0.1f ns before the core edges", LaneLead);
    if ($test$plusargs("broken")) begin
      $display("lane_late: timing relation broken");
      run_case("relation broken", 1'b1, 0, DataEarly);
    end else begin
      run_case("prompt step", 1'b0, 0, DataEarly);
      run_case("late step", 1'b1, 0, DataLate);
      run_case("prompt step, slow entry path", 1'b0, 0, DataLate);
      run_case("write a cycle before the pop, late step", 1'b1, -1, DataEarly);
      run_case("write after the pop", 1'b0, 1, DataEarly);
      run_case("write after the pop, late step", 1'b1, 1, DataEarly);
    end
    if (failures == 0) begin
      $display("LANE LATE PASS");
    end else begin
      $display("LANE LATE FAIL (%0d cases)", failures);
    end
    $finish;
  end

endmodule
