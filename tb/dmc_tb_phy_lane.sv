// PHY read lane model

module dmc_tb_phy_lane
  import dmc_tb_pkg::*;
(
  input  logic         rd_clk,
  input  logic         clk,
  input  int           lane,
  input  longint       core_cycle,
  input  int           skew_cycles,
  input  logic         burst_valid,
  input  logic [255:0] burst_data,
  input  longint       burst_cycle,
  output logic [15:0]  lane_data,
  output logic         lane_valid,
  output logic         edge_late
);

  // bursts by the clk_core edge after which they are due
  longint      due_queue  [$];
  logic [63:0] beat_queue [$];

  int          beat_index = 4;
  logic [63:0] beats = '0;
  logic [15:0] idle_pattern = 16'hA5C3;
  int          count_bursts = 0;
  longint      last_launch = 0;
  bit          trace = 1'b0;

  // beats that the PHY sends with no command behind them, a fault that the bench injects
  int          stray_beats = 0;

  // Late resolution of the core's write pointer synchronizer, modelled at the pins. A test
  // places this lane's rising edges just before clk_core edges, and a late edge is moved to
  // just after one, so the core sees that write one edge later. The next edge is back in place.
  // The plan starts with the burst numbered plan_burst, or with the first stray beat, and
  // gives one bit for each written beat from there, 1 for a late edge.
  int          plan_burst = -1;
  bit          plan_strays = 1'b0;
  bit          edge_plan [$];
  bit          plan_late = 1'b0;
  bit          plan_on = 1'b0;
  int          plan_start = 0;

  // stray beats only once no burst is due, so that they follow the last one
  bit          strays_after_bursts = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    lane_data = '0;
    lane_valid = 1'b0;
    beat_index = 4;
    idle_pattern = 16'hA5C3;
    edge_late = 1'b0;
  end

  // take each burst with this lane's bytes
  always @(posedge clk) begin
    logic [63:0] lane_beats;
    if (burst_valid) begin
      for (int k = 0; k < 4; k++) begin
        lane_beats[k*16 +: 8] = burst_data[k*64 + lane*8 +: 8];
        lane_beats[k*16 + 8 +: 8] = burst_data[k*64 + (lane + 4)*8 +: 8];
      end
      due_queue.push_back(burst_cycle + longint'(ReadLatency + PhyReadDelay + skew_cycles));
      beat_queue.push_back(lane_beats);
    end
  end

  // drive one beat per rd_clk edge, a burst starts at the first edge after its clk_core edge
  always @(posedge rd_clk) begin
    logic [15:0] next_data;
    logic        next_valid;
    longint      seen_cycle;

    // a late edge keeps the clk_core cycle of its place
    seen_cycle = edge_late ? core_cycle - 1 : core_cycle;
    next_valid = 1'b0;
    idle_pattern = {idle_pattern[14:0], idle_pattern[15] ^ idle_pattern[13] ^ idle_pattern[12] ^ idle_pattern[10]};
    next_data = idle_pattern;

    if (beat_index == 4 && due_queue.size() > 0 && due_queue[0] <= seen_cycle) begin
      if (seen_cycle > due_queue[0]) begin
        fail($sformatf("lane %0d: burst due after cycle %0d launched after cycle %0d, bursts overlap", lane,
                       due_queue[0], seen_cycle));
      end
      if (trace) begin
        $display("lane %0d: burst due after cycle %0d launched", lane, due_queue[0]);
      end
      void'(due_queue.pop_front());
      beats = beat_queue.pop_front();
      beat_index = 0;
      last_launch = seen_cycle;
      count_bursts++;
      if (count_bursts == plan_burst) begin
        plan_on = 1'b1;
        plan_start = count_bursts;
      end
    end

    if (beat_index < 4) begin
      next_valid = 1'b1;
      next_data = beats[beat_index*16 +: 16];
      beat_index++;
    end else if (stray_beats > 0 && !(strays_after_bursts && due_queue.size() > 0)) begin
      next_valid = 1'b1;
      stray_beats--;
      if (plan_strays) begin
        plan_on = 1'b1;
        plan_strays = 1'b0;
        plan_start = count_bursts;
      end
    end

    // place the edge that writes this beat
    edge_late = plan_late;
    if (plan_on && next_valid) begin
      if (edge_plan.size() > 0) begin
        edge_late = edge_plan.pop_front();
      end else begin
        plan_on = 1'b0;
      end
    end

    // launch away from the capturing edge
    @(negedge rd_clk);
    lane_data = next_data;
    lane_valid = next_valid;
  end

endmodule
