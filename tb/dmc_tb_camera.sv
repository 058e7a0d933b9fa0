// Camera stream source and latency check

module dmc_tb_camera
  import dmc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  output logic [127:0] cam_in_data,
  output logic         cam_in_valid,
  input  logic [127:0] cam_out_data,
  input  logic         cam_out_valid
);

  // cycles after the core reset rises in which the pipe may still be empty
  localparam int ReleaseCycles = 5;

  logic [127:0] sent_data  [4];
  logic         sent_valid [4];
  logic [31:0]  random_state = 32'h0BAD_CAFE;
  int           since_reset = 1000;
  longint       cycle = 0;
  bit           running = 1'b0;
  int           transfers = 0;
  int           checked_cycles = 0;
  logic [127:0] last_out_data = '0;
  bit           have_last = 1'b0;
  int           held_cycles = 0;
  int           reset_edges = 0;
  logic [127:0] reset_data = '0;

  // values for the inputs, applied at the falling edge
  logic cam_in_valid_next = '0;
  logic [127:0] cam_in_data_next = '0;

  always @(negedge clk) begin
    cam_in_valid = cam_in_valid_next;
    cam_in_data = cam_in_data_next;
  end

  initial begin
    cam_in_data = '0;
    cam_in_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      sent_data[i] = '0;
      sent_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic [127:0] data;

    // compare with what was driven three edges ago
    cycle++;
    if (!rst_core_n) begin
      since_reset = 0;
      if (cam_out_valid && cycle > 3) begin
        fail("camera valid high during core reset");
      end
    end else begin
      since_reset++;
      if (since_reset > ReleaseCycles) begin
        if (cam_out_valid != sent_valid[2]) begin
          fail($sformatf("camera valid %0b, expected %0b two cycles after the input", cam_out_valid,
                         sent_valid[2]));
        end
        checked_cycles++;
      end else if (cam_out_valid && !sent_valid[2]) begin
        fail("camera valid high without input after core reset");
      end
      if (cam_out_valid && sent_valid[2]) begin
        if (cam_out_data != sent_data[2]) begin
          fail($sformatf("camera data %032h, expected %032h", cam_out_data, sent_data[2]));
        end
        transfers++;
      end
    end

    // check that the data output holds the last valid word between transfers
    // A core reset may leave the word that was in the pipe on the output, so the check
    // starts again from the first valid word after it.
    if (!rst_core_n) begin
      have_last = 1'b0;
    end else if (cam_out_valid) begin
      last_out_data = cam_out_data;
      have_last = 1'b1;
    end else if (have_last) begin
      if (cam_out_data != last_out_data) begin
        fail($sformatf("camera data changed to %032h without valid, last word %032h", cam_out_data,
                       last_out_data));
      end
      held_cycles++;
    end

    // check that the data output holds in reset once the word in the pipe has landed
    if (!rst_core_n && cycle > 3) begin
      reset_edges++;
      if (reset_edges == 2) begin
        reset_data = cam_out_data;
      end else if (reset_edges > 2) begin
        if (cam_out_data != reset_data) begin
          fail($sformatf("camera data changed to %032h in core reset, held %032h", cam_out_data,
                         reset_data));
        end
        held_cycles++;
      end
    end else begin
      reset_edges = 0;
    end

    // drive the next input
    for (int i = 3; i > 0; i--) begin
      sent_data[i] = sent_data[i-1];
      sent_valid[i] = sent_valid[i-1];
    end
    for (int w = 0; w < 4; w++) begin
      random_state = next_random(random_state);
      data[w*32 +: 32] = random_state;
    end
    random_state = next_random(random_state);
    sent_valid[0] = running && (random_state[7:0] < 8'd200);
    sent_data[0] = data;
    cam_in_valid_next = sent_valid[0];
    cam_in_data_next = sent_data[0];
  end

endmodule
