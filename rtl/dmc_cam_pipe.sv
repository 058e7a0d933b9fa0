// Camera pass-through pipe

module dmc_cam_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] cam_in_data,
  input  logic         cam_in_valid,
  output logic [127:0] cam_out_data,
  output logic         cam_out_valid
);

  logic         west_valid;
  logic [127:0] west_data;
  logic         west_gclk;
  logic         east_gclk;

  // valid stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid    <= 1'b0;
      cam_out_valid <= 1'b0;
    end else begin
      west_valid    <= cam_in_valid;
      cam_out_valid <= west_valid;
    end
  end

  // gate each data stage with the valid it carries
  dmc_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (cam_in_valid),
    .test_enable (test_mode),
    .gclk        (west_gclk)
  );

  dmc_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (test_mode),
    .gclk        (east_gclk)
  );

  // data stages, west and east
  always_ff @(posedge west_gclk) begin
    west_data <= cam_in_data;
  end

  always_ff @(posedge east_gclk) begin
    cam_out_data <= west_data;
  end

endmodule
