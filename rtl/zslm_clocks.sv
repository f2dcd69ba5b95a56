// Register clock divider, forwarded clock and reset synchronizers.
module zslm_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,
  output logic clk_div2,
  output logic axil_clk,
  output logic core_rst,
  output logic regs_rst,
  output logic transfer_hold  // a domain is in reset, or will be within two cycles
);

  localparam logic [3:0] STRETCH_CYCLES = 4'd8;

  // RESET SYNCHRONIZERS
  logic core_run;
  logic regs_run;

  zslm_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  zslm_sync u_regs_sync (
    .clk (clk),
    .d   (axil_rst_n),
    .q   (regs_run)
  );

  // DIVIDER
  logic divider_toggle;

  always_ff @(posedge clk) begin
    if (!core_run && !regs_run)
      divider_toggle <= 1'b0;
    else
      divider_toggle <= !divider_toggle;
  end

  zslm_clock_gate u_div_gate (
    .clk         (clk),
    .enable      (divider_toggle),
    .test_enable (test_mode),
    .gated_clk   (clk_div2)
  );

  assign axil_clk = clk_div2;

  // REGISTER RESET STRETCH
  // The count restarts while axil_rst_n is held, which also covers power-up, when the divider is
  // stopped, so the register domain sees at least 4 edges of reset once its clock runs.
  logic [3:0] stretch_count;
  logic       regs_rst_ahead;

  always_ff @(posedge clk) begin
    if (!regs_run)
      stretch_count <= STRETCH_CYCLES;
    else if (stretch_count != 4'd0)
      stretch_count <= stretch_count - 4'd1;
  end

  assign regs_rst_ahead = !regs_run || stretch_count != 4'd0;

  // RESET DELAY
  // Both resets reach their logic two cycles after transfer_hold, so the register slave's
  // registered readies are already low at the first edge on which either domain is in reset.
  logic [1:0] core_delay;
  logic [1:0] regs_delay;

  always_ff @(posedge clk) begin
    core_delay <= {core_delay[0], !core_run};
    regs_delay <= {regs_delay[0], regs_rst_ahead};
  end

  assign core_rst      = core_delay[1];
  assign regs_rst      = regs_delay[1];
  assign transfer_hold = !core_run || regs_rst_ahead;

endmodule
