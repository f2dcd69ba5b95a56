// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module zslm_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [127:0] s_re_tdata = '0;
  logic s_re_tvalid = 1'b0;
  logic s_re_tlast = 1'b0;
  logic s_re_tuser = 1'b0;
  logic [63:0] sci_data = '0;
  logic sci_valid = 1'b0;
  logic tmr_slot = 1'b0;
  logic [7:0] tmr_tx_mask = '0;
  logic m_rpt_tready = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire s_re_tready;
  wire sci_ready;
  wire [63:0] m_rpt_tdata;
  wire m_rpt_tvalid;
  wire m_rpt_tlast;
  wire axil_clk;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [15:0] scan_out;

  zamora_slm dut (.*);

  always #0.3545 clk = ~clk;

  // CONTROL OUTPUTS
  wire [11:0] control = {s_re_tready, sci_ready, m_rpt_tvalid, m_rpt_tlast, axil_clk,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                         s_axil_rvalid, s_axil_bresp[1], s_axil_rresp[1]};

  int errors = 0;
  int cycle = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && $isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("XCHECK unknown control output at cycle %0d: %b", cycle, control);
    end
  end

  initial begin
    // both resets held with the clock running
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // The report stream stalls at first, so that an output register left out of
    // the reset cannot take a known value from the ready path.
    repeat (200) @(posedge clk);
    m_rpt_tready = 1'b1;

    // sweep, then one register read
    repeat (200) @(posedge clk);
    s_axil_araddr = 8'h08;
    s_axil_arvalid = 1'b1;
    wait (s_axil_arready === 1'b1);
    @(posedge axil_clk);
    s_axil_arvalid = 1'b0;
    wait (s_axil_rvalid === 1'b1);
    if ($isunknown(s_axil_rdata)) begin
      errors = errors + 1;
      $display("XCHECK unknown STATUS read data %h", s_axil_rdata);
    end
    else if (s_axil_rdata[0] !== 1'b1) begin
      errors = errors + 1;
      $display("XCHECK core_ready not set after the sweep: STATUS %h", s_axil_rdata);
    end
    repeat (50) @(posedge clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown or wrong control samples", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
