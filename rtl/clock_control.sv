// Clock control

module clock_control (
  input  logic       core_clk,
  input  logic       test_clk,
  input  logic       test_rst_n,
  input  logic       scan_mode,
  output logic [3:0] group_clk,
  output logic [1:0] scan_phase
);

  logic       root_clk;
  logic       test_sync_rst_n;
  logic [1:0] phase;
  logic [3:0] group_enable;

  // Select the test clock in test mode
  clock_mux u_root_mux (
    .clk0    (core_clk),
    .clk1    (test_clk),
    .select  (scan_mode),
    .clk_out (root_clk)
  );

  // Release the test reset on test_clk
  reset_sync u_test_reset_sync (
    .clk        (test_clk),
    .rst_n      (test_rst_n),
    .bypass     (1'b0),
    .sync_rst_n (test_sync_rst_n)
  );

  // Count test_clk cycles modulo four
  always_ff @(posedge test_clk or negedge test_sync_rst_n) begin
    if (!test_sync_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign scan_phase = phase;

  // Open one group a phase in test mode, all of them otherwise
  // The test reset closes every group, so that a reset of test_rst_n alone stops the shift clocks.
  for (genvar g = 0; g < 4; g++) begin : group
    assign group_enable[g] = scan_mode ? (test_sync_rst_n && phase == 2'(g)) : 1'b1;
  end

  clock_gate u_group_gate0 (
    .clk         (root_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[0])
  );

  clock_gate u_group_gate1 (
    .clk         (root_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[1])
  );

  clock_gate u_group_gate2 (
    .clk         (root_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[2])
  );

  clock_gate u_group_gate3 (
    .clk         (root_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[3])
  );

endmodule
