// Scan shift through every chain of the final netlist at the shift clock.
`timescale 1ns/1ps
module zslm_scan_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;             // bits compared behind the marker
  localparam int DEPTH = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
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
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  always #5 clk = ~clk;

  // CHAIN RECORD
  int flops = -1;
  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;

  task automatic read_record();
    string path;
    string word;
    int file;
    int chain;
    int count;
    int odd;
    for (int i = 0; i < CHAINS; i++)
      length[i] = -1;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "flops") begin
        void'($fscanf(file, "%d", flops));
      end else if (word == "chain") begin
        void'($fscanf(file, "%d %d %d", chain, count, odd));
        if (chain >= 0 && chain < CHAINS) begin
          length[chain] = count;
          parity[chain] = odd;
        end
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1)
        $fatal(1, "SCAN FAIL: the record gives chain %0d no flops", i);
      if (length[i] > longest)
        longest = length[i];
    end
    if (longest + WINDOW + 16 > DEPTH)
      $fatal(1, "SCAN FAIL: chain of %0d flops is longer than the testbench holds", longest);
  endtask

  // PATTERN
  // Each chain gets its own stream: one marker bit against a flushed chain, then
  // pseudo-random bits, so that a chain fed from another input is seen too.
  bit sent [CHAINS][DEPTH];
  logic seen [CHAINS][DEPTH];
  logic idle [CHAINS];

  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_pattern();
    bit [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E37_79B9 ^ (32'(i + 1) * 32'h0101_0101);
      for (int step = 0; step < DEPTH; step++) begin
        state = next_random(state);
        sent[i][step] = step == 0 ? 1'b1 : step < WINDOW ? state[7] : 1'b0;
      end
    end
  endtask

  // SHIFT AND COMPARE
  int errors = 0;
  int mismatches;
  int arrival [CHAINS];
  int shifted = 0;

  initial begin
    read_record();
    make_pattern();

    // flush every chain with zeros
    repeat (longest + 16) @(negedge clk);
    for (int i = 0; i < CHAINS; i++) begin
      idle[i] = scan_out[i];
      if (idle[i] !== 1'(parity[i])) begin
        errors++;
        $display("SCAN chain %0d: output %b after the flush, %0d expected", i, idle[i], parity[i]);
      end
    end

    // The bit driven before edge s is back at the output after edge s + length - 1.
    for (int step = 0; step <= longest + WINDOW; step++) begin
      if (step > 0)
        for (int i = 0; i < CHAINS; i++)
          seen[i][step - 1] = scan_out[i];
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = sent[i][step];
      @(negedge clk);
    end

    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      arrival[i] = -1;
      for (int step = 0; step < longest + WINDOW; step++)
        if (seen[i][step] !== idle[i]) begin
          arrival[i] = step + 1;
          break;
        end
      if (arrival[i] != length[i]) begin
        errors++;
        $display("SCAN chain %0d: marker arrived after %0d shifts, the chain has %0d flops", i, arrival[i], length[i]);
        continue;
      end
      for (int step = 0; step < WINDOW; step++)
        if (seen[i][length[i] - 1 + step] !== (sent[i][step] ^ 1'(parity[i])))
          mismatches++;
      if (mismatches > 0) begin
        errors++;
        $display("SCAN chain %0d: %0d of %0d bits differ behind the marker", i, mismatches, WINDOW);
      end else begin
        shifted += length[i];
        $display("SCAN chain %0d: %0d flops, marker and %0d bits out after exactly %0d shifts", i, length[i], WINDOW - 1, length[i]);
      end
    end

    if (errors == 0 && shifted != flops) begin
      errors++;
      $display("SCAN chains hold %0d flops of %0d scan flops", shifted, flops);
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, shifted);
    else
      $error("SCAN FAIL: %0d faults", errors);
    $finish;
  end

endmodule
