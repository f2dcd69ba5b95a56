`timescale 1ns/1ps

module zslm_tb;

  // CAPACITIES AND LIMITS
  localparam int RE_DEPTH = 1 << 17;
  localparam int SCI_DEPTH = 1 << 14;
  localparam int RPT_DEPTH = 1 << 16;
  localparam int OPS_DEPTH = 1 << 15;
  localparam int LATENCY_DEPTH = 256;
  localparam int WRITE_LOG_DEPTH = 256;
  localparam longint WATCHDOG_CYCLES = 3000000;
  localparam longint IDLE_LIMIT = 100000;        // cycles without any transfer or op
  localparam longint POLL_LIMIT = 200000;
  localparam int SWEEP_CYCLES = 256;
  localparam int CORE_RESET_GRACE = 6;           // clk edges from rst_n low to quiet core ports
  localparam int CORE_TO_REGS_GRACE = 8;         // clk edges from rst_n low to quiet register readies
  localparam int AXIL_RESET_GRACE = 4;           // axil_clk edges from axil_rst_n low to quiet register ports

  // OPCODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_STROBE = 8'h04;
  localparam logic [7:0] OP_RE = 8'h05;
  localparam logic [7:0] OP_SCI = 8'h06;
  localparam logic [7:0] OP_WAIT_RPT = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_WAIT_RE = 8'h09;
  localparam logic [7:0] OP_WAIT_SCI = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_AXIL_RESET = 8'h0C;
  localparam logic [7:0] OP_WRITE_NOWAIT = 8'h0D;
  localparam logic [7:0] OP_WAIT_B = 8'h0E;
  localparam logic [7:0] OP_MARK = 8'h0F;

  // DUT INPUTS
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
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // DUT OUTPUTS
  wire axil_clk;
  wire s_re_tready;
  wire sci_ready;
  wire [63:0] m_rpt_tdata;
  wire m_rpt_tvalid;
  wire m_rpt_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [15:0] scan_out;

  zamora_slm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_re_tdata(s_re_tdata),
    .s_re_tvalid(s_re_tvalid),
    .s_re_tready(s_re_tready),
    .s_re_tlast(s_re_tlast),
    .s_re_tuser(s_re_tuser),
    .sci_data(sci_data),
    .sci_valid(sci_valid),
    .sci_ready(sci_ready),
    .tmr_slot(tmr_slot),
    .tmr_tx_mask(tmr_tx_mask),
    .m_rpt_tdata(m_rpt_tdata),
    .m_rpt_tvalid(m_rpt_tvalid),
    .m_rpt_tready(m_rpt_tready),
    .m_rpt_tlast(m_rpt_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  // Each memory is one bit wider than its file's hex digits need, and the top bit marks a line that the file did not fill.
  logic [131:0] re_mem [0:RE_DEPTH-1];
  logic [64:0] sci_mem [0:SCI_DEPTH-1];
  logic [67:0] rpt_mem [0:RPT_DEPTH-1];
  logic [64:0] ops_mem [0:OPS_DEPTH-1];
  int re_lines = 0;
  int sci_lines = 0;
  int rpt_lines = 0;
  int ops_lines = 0;

  // RUN SETTINGS
  string case_name = "";
  real period_ns = 0.709;
  real high_ns = 0.354;
  int re_gap = 0;
  int sci_gap = 0;
  int rpt_stall = 0;
  int axil_stall = 0;
  int seed = 1;

  // GENERATOR STATES
  logic [31:0] re_random = 32'h1;
  logic [31:0] sci_random = 32'h1;
  logic [31:0] rpt_random = 32'h1;
  logic [31:0] axil_random = 32'h1;
  logic [31:0] fill_random = 32'h1;

  // PROGRESS
  longint cycle = 0;
  longint last_progress = 0;
  bit waiting_fixed = 1'b0;                      // a WAIT op is counting down
  int op_index = 0;
  longint last_mark = -1;
  bit started = 1'b0;
  bit finished = 1'b0;

  // STREAM DRIVERS
  int re_released = 0;
  int re_next = 0;
  int sci_released = 0;
  int sci_next = 0;
  bit re_fired = 1'b0;
  bit sci_fired = 1'b0;

  // REPORT CHECKER
  int rpt_index = 0;
  int rpt_matched = 0;
  bit rpt_was_stalled = 1'b0;
  logic [63:0] rpt_held_data = '0;
  logic rpt_held_last = 1'b0;

  // LATENCY FIFO
  longint latency_fifo [0:LATENCY_DEPTH-1];
  int latency_head = 0;
  int latency_tail = 0;
  longint latency_max = 0;
  int latency_slots = 0;

  // RESET TRACKING
  int core_reset_edges = 0;
  int sweep_left = 0;
  bit core_seen_reset = 1'b0;
  bit rst_n_previous = 1'b0;
  int core_reset_edges_regs = 0;
  int axil_reset_edges = 0;
  bit axil_seen_reset = 1'b0;

  // REGISTER MASTER
  int write_issued = 0;
  int write_accepted = 0;
  int write_responded = 0;
  int write_abandoned = 0;                       // tags below this were dropped by a register reset
  logic [1:0] write_log [0:WRITE_LOG_DEPTH-1];
  int write_delay = 0;
  bit write_data_waiting = 1'b0;
  int read_issued = 0;
  int read_accepted = 0;
  int read_responded = 0;
  logic [31:0] read_data = '0;
  logic [1:0] read_resp = '0;
  bit aw_fired = 1'b0;
  bit ar_fired = 1'b0;
  bit axil_rose = 1'b0;                          // a register clock edge since the last clk fall
  int nowait_tag = -1;

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (case %s, op %0d, cycle %0d, last mark %0d)", reason, case_name, op_index, cycle, last_mark);
    $fatal(1, "%s", reason);
  endtask

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seeded(input int base, input logic [31:0] salt);
    logic [31:0] state;
    state = (32'(base) * 32'h9E37_79B9) ^ salt;
    if (state == 0)
      state = salt;
    return step(step(state));
  endfunction

  // CLOCK
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.709;
    high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE LOADING
  function automatic string case_file(input string leaf);
    return {"tests/cases/", case_name, "/", leaf};
  endfunction

  task automatic load_case;
    for (int i = 0; i < RE_DEPTH; i++)
      re_mem[i] = {4'h8, 128'h0};
    for (int i = 0; i < SCI_DEPTH; i++)
      sci_mem[i] = {1'b1, 64'h0};
    for (int i = 0; i < RPT_DEPTH; i++)
      rpt_mem[i] = {4'h8, 64'h0};
    for (int i = 0; i < OPS_DEPTH; i++)
      ops_mem[i] = {1'b1, 64'h0};

    $readmemh(case_file("re.hex"), re_mem);
    $readmemh(case_file("sci.hex"), sci_mem);
    $readmemh(case_file("rpt.hex"), rpt_mem);
    $readmemh(case_file("ops.hex"), ops_mem);

    while (re_lines < RE_DEPTH && re_mem[re_lines][131] == 1'b0)
      re_lines++;
    while (sci_lines < SCI_DEPTH && sci_mem[sci_lines][64] == 1'b0)
      sci_lines++;
    while (rpt_lines < RPT_DEPTH && rpt_mem[rpt_lines][67] == 1'b0)
      rpt_lines++;
    while (ops_lines < OPS_DEPTH && ops_mem[ops_lines][64] == 1'b0)
      ops_lines++;

    if (ops_lines == 0)
      fail({"no ops in ", case_file("ops.hex")});
    if (re_lines == RE_DEPTH || sci_lines == SCI_DEPTH || rpt_lines == RPT_DEPTH || ops_lines == OPS_DEPTH)
      fail("case files exceed the bench's memories");
  endtask

  // RE DRIVER
  // With gaps enabled an idle stream carries random data, which the core must ignore. Without gaps it holds the last beat, so the workload's activity stays realistic.
  always @(negedge clk) begin
    if (started) begin
      if (re_fired) begin
        re_next++;
        re_fired = 1'b0;
        s_re_tvalid = 1'b0;
      end
      if (!s_re_tvalid) begin
        re_random = step(re_random);
        if (re_next < re_released && (re_random % 100) >= re_gap) begin
          s_re_tvalid = 1'b1;
          {s_re_tuser, s_re_tlast, s_re_tdata} = re_mem[re_next][129:0];
        end else if (re_gap > 0) begin
          fill_random = step(fill_random);
          s_re_tdata = {4{fill_random}};
          s_re_tlast = fill_random[7];
          s_re_tuser = fill_random[11];
        end
      end
    end
  end

  // SCI DRIVER
  always @(negedge clk) begin
    if (started) begin
      if (sci_fired) begin
        sci_next++;
        sci_fired = 1'b0;
        sci_valid = 1'b0;
      end
      if (!sci_valid) begin
        sci_random = step(sci_random);
        if (sci_next < sci_released && (sci_random % 100) >= sci_gap) begin
          sci_valid = 1'b1;
          sci_data = sci_mem[sci_next][63:0];
        end else if (sci_gap > 0) begin
          fill_random = step(fill_random);
          sci_data = {~fill_random, fill_random};
        end
      end
    end
  end

  // REPORT READY
  always @(negedge clk) begin
    if (started) begin
      rpt_random = step(rpt_random);
      m_rpt_tready = (rpt_random % 100) >= rpt_stall;
    end
  end

  // STREAM MONITORS AND REPORT CHECKER
  always @(posedge clk) begin
    if (started && !finished) begin
      if (s_re_tvalid && s_re_tready) begin
        re_fired = 1'b1;
        last_progress = cycle;
        if (s_re_tlast) begin
          if (latency_tail - latency_head == LATENCY_DEPTH)
            fail("latency FIFO overflow");
          latency_fifo[latency_tail % LATENCY_DEPTH] = cycle;
          latency_tail++;
        end
      end

      if (sci_valid && sci_ready) begin
        sci_fired = 1'b1;
        last_progress = cycle;
      end

      if (m_rpt_tvalid && m_rpt_tready) begin
        last_progress = cycle;
        if (rpt_index >= rpt_lines)
          fail($sformatf("unexpected report beat %0d: tlast %0d tdata %016h", rpt_index, m_rpt_tlast, m_rpt_tdata));
        if ({m_rpt_tlast, m_rpt_tdata} !== rpt_mem[rpt_index][64:0]) begin
          $display("report beat %0d expected: tlast %0d tdata %016h", rpt_index, rpt_mem[rpt_index][64], rpt_mem[rpt_index][63:0]);
          $display("report beat %0d received: tlast %0d tdata %016h", rpt_index, m_rpt_tlast, m_rpt_tdata);
          fail($sformatf("report beat %0d mismatch", rpt_index));
        end
        rpt_index++;
        rpt_matched++;
        if (m_rpt_tlast && latency_tail != latency_head) begin
          if (cycle - latency_fifo[latency_head % LATENCY_DEPTH] > latency_max)
            latency_max = cycle - latency_fifo[latency_head % LATENCY_DEPTH];
          latency_head++;
          latency_slots++;
        end
      end

      if (cycle - last_progress > IDLE_LIMIT && !waiting_fixed)
        fail($sformatf("no progress for %0d cycles", IDLE_LIMIT));
      if (cycle > WATCHDOG_CYCLES)
        fail("watchdog");
    end
  end

  // CORE PORT ASSERTIONS
  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= 8)
      core_seen_reset = 1'b1;

    if (rst_n && !rst_n_previous)
      sweep_left = SWEEP_CYCLES;
    else if (sweep_left > 0)
      sweep_left--;
    rst_n_previous = rst_n;

    if (core_seen_reset) begin
      if ($isunknown({s_re_tready, sci_ready, m_rpt_tvalid, m_rpt_tlast}))
        fail("unknown value on a core control output");
      if (m_rpt_tvalid && $isunknown(m_rpt_tdata))
        fail("unknown report data while m_rpt_tvalid is high");

      if ((!rst_n && core_reset_edges >= CORE_RESET_GRACE) || sweep_left > 0) begin
        if (s_re_tready)
          fail("s_re_tready high during core reset or sweep");
        if (sci_ready)
          fail("sci_ready high during core reset or sweep");
        if (m_rpt_tvalid)
          fail("m_rpt_tvalid high during core reset or sweep");
      end

      // report beat held while stalled
      if (rpt_was_stalled && rst_n) begin
        if (!m_rpt_tvalid)
          fail("m_rpt_tvalid dropped before the beat was accepted");
        if (m_rpt_tdata !== rpt_held_data || m_rpt_tlast !== rpt_held_last)
          fail($sformatf("report beat changed while stalled: %016h/%0d became %016h/%0d", rpt_held_data, rpt_held_last, m_rpt_tdata, m_rpt_tlast));
      end
      rpt_was_stalled = rst_n && m_rpt_tvalid && !m_rpt_tready;
      rpt_held_data = m_rpt_tdata;
      rpt_held_last = m_rpt_tlast;
    end
  end

  // REGISTER PORT MONITOR AND ASSERTIONS
  always @(posedge axil_clk) begin
    axil_rose = 1'b1;
    if (!axil_rst_n)
      axil_reset_edges++;
    else
      axil_reset_edges = 0;
    if (axil_reset_edges >= AXIL_RESET_GRACE)
      axil_seen_reset = 1'b1;

    if (axil_seen_reset) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("unknown value on a register control output");

      if ((!axil_rst_n && axil_reset_edges >= AXIL_RESET_GRACE) || (!rst_n && core_reset_edges >= CORE_TO_REGS_GRACE) || sweep_left > 0) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail("register ready high during a reset or the core sweep");
      end
      if (!axil_rst_n && axil_reset_edges >= AXIL_RESET_GRACE && (s_axil_bvalid || s_axil_rvalid))
        fail("register response valid during register reset");

      if (axil_rst_n) begin
        if (s_axil_bvalid && write_accepted == write_responded)
          fail("s_axil_bvalid without an outstanding write");
        if (s_axil_rvalid && read_accepted == read_responded)
          fail("s_axil_rvalid without an outstanding read");
        if (s_axil_bvalid && $isunknown(s_axil_bresp))
          fail("unknown s_axil_bresp");
        if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata}))
          fail("unknown read response");

        if (s_axil_awvalid && s_axil_awready) begin
          if (!(s_axil_wvalid && s_axil_wready))
            fail("write address taken without its data");
          aw_fired = 1'b1;
          write_accepted++;
          last_progress = cycle;
        end else if (s_axil_wvalid && s_axil_wready) begin
          fail("write data taken without its address");
        end

        if (s_axil_bvalid && s_axil_bready) begin
          write_log[write_responded % WRITE_LOG_DEPTH] = s_axil_bresp;
          write_responded++;
          last_progress = cycle;
        end

        if (s_axil_arvalid && s_axil_arready) begin
          ar_fired = 1'b1;
          read_accepted++;
          last_progress = cycle;
        end

        if (s_axil_rvalid && s_axil_rready) begin
          read_data = s_axil_rdata;
          read_resp = s_axil_rresp;
          read_responded++;
          last_progress = cycle;
        end
      end
    end
  end

  // REGISTER MASTER CHANNELS
  always @(negedge clk) begin
    if (aw_fired) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      aw_fired = 1'b0;
    end
    if (ar_fired) begin
      s_axil_arvalid = 1'b0;
      ar_fired = 1'b0;
    end

    // once a register cycle, after its rising edge
    if (axil_rose) begin
      axil_rose = 1'b0;
      if (write_data_waiting) begin
        if (write_delay == 0) begin
          s_axil_wvalid = 1'b1;
          write_data_waiting = 1'b0;
        end else begin
          write_delay--;
        end
      end
      axil_random = step(axil_random);
      s_axil_bready = axil_rst_n && write_responded < write_issued && (axil_random % 100) >= axil_stall;
      axil_random = step(axil_random);
      s_axil_rready = axil_rst_n && read_responded < read_issued && (axil_random % 100) >= axil_stall;
    end
  end

  task automatic write_issue(input logic [7:0] address, input logic [31:0] data, output int tag);
    while (s_axil_awvalid || s_axil_wvalid || write_data_waiting)
      @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    axil_random = step(axil_random);
    if (axil_stall > 0 && axil_random[1:0] != 0) begin
      write_delay = int'(axil_random[3:2]);
      write_data_waiting = 1'b1;
    end else begin
      s_axil_wvalid = 1'b1;
    end
    tag = write_issued;
    write_issued++;
  endtask

  task automatic write_wait(input int tag, input logic [1:0] expected);
    while (write_responded <= tag && tag >= write_abandoned)
      @(negedge clk);
    if (tag < write_abandoned)
      return;
    if (write_log[tag % WRITE_LOG_DEPTH] !== expected)
      fail($sformatf("write %0d answered %0d, expected %0d", tag, write_log[tag % WRITE_LOG_DEPTH], expected));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int tag;
    tag = read_issued;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    read_issued++;
    while (read_responded <= tag)
      @(negedge clk);
    if (read_resp !== 2'b00)
      fail($sformatf("read of %02h answered %0d", address, read_resp));
    data = read_data;
  endtask

  // SEQUENCER
  task automatic core_reset(input int cycles, input int resume);
    rst_n = 1'b0;
    s_re_tvalid = 1'b0;
    re_fired = 1'b0;
    re_next = re_released;
    sci_valid = 1'b0;
    sci_fired = 1'b0;
    sci_next = sci_released;
    tmr_slot = 1'b0;
    repeat (cycles)
      @(negedge clk);
    if (rpt_index > resume)
      fail($sformatf("%0d report beats received before the core reset, at most %0d expected", rpt_index, resume));
    rpt_index = resume;
    latency_head = latency_tail;
    last_progress = cycle;
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int cycles);
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    write_data_waiting = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    aw_fired = 1'b0;
    ar_fired = 1'b0;
    repeat (cycles)
      @(negedge clk);
    write_abandoned = write_issued;
    write_accepted = write_issued;
    write_responded = write_issued;
    read_accepted = read_issued;
    read_responded = read_issued;
    last_progress = cycle;
    axil_rst_n = 1'b1;
  endtask

  task automatic run_ops;
    logic [64:0] op;
    logic [31:0] mask;
    logic [31:0] data;
    longint start;
    int tag;

    forever begin
      if (op_index >= ops_lines)
        fail("ops.hex ends without END");
      op = ops_mem[op_index];

      case (op[63:56])
        OP_END:
          return;

        OP_WRITE: begin
          write_issue(op[39:32], op[31:0], tag);
          write_wait(tag, op[41:40]);
        end

        OP_READ: begin
          mask = ops_mem[op_index + 1][31:0];
          read(op[39:32], data);
          if ((data & mask) !== (op[31:0] & mask))
            fail($sformatf("read of %02h returned %08h, expected %08h under mask %08h", op[39:32], data, op[31:0], mask));
          op_index++;
        end

        OP_POLL: begin
          mask = ops_mem[op_index + 1][31:0];
          start = cycle;
          read(op[39:32], data);
          while ((data & mask) !== (op[31:0] & mask)) begin
            if (cycle - start > POLL_LIMIT)
              fail($sformatf("poll of %02h for %08h under mask %08h timed out, last %08h", op[39:32], op[31:0], mask, data));
            read(op[39:32], data);
          end
          op_index++;
        end

        OP_STROBE: begin
          tmr_tx_mask = op[7:0];
          tmr_slot = 1'b1;
          @(negedge clk);
          tmr_slot = 1'b0;
        end

        OP_RE: begin
          if (re_released + int'(op[31:0]) > re_lines)
            fail("RE op releases beats beyond re.hex");
          re_released += int'(op[31:0]);
        end

        OP_SCI: begin
          if (sci_released + int'(op[31:0]) > sci_lines)
            fail("SCI op releases words beyond sci.hex");
          sci_released += int'(op[31:0]);
        end

        OP_WAIT_RPT: begin
          while (rpt_index < int'(op[31:0]))
            @(negedge clk);
        end

        OP_WAIT: begin
          waiting_fixed = 1'b1;
          repeat (int'(op[31:0]))
            @(negedge clk);
          waiting_fixed = 1'b0;
          last_progress = cycle;
        end

        OP_WAIT_RE: begin
          while (re_next < re_released || re_fired)
            @(negedge clk);
        end

        OP_WAIT_SCI: begin
          while (sci_next < sci_released || sci_fired)
            @(negedge clk);
        end

        OP_CORE_RESET:
          core_reset(int'(op[15:0]), int'(op[47:24]));

        OP_AXIL_RESET:
          register_reset(int'(op[15:0]));

        OP_WRITE_NOWAIT: begin
          write_issue(op[39:32], op[31:0], tag);
          nowait_tag = tag;
        end

        OP_WAIT_B: begin
          if (nowait_tag < 0)
            fail("WAIT_B without a WRITE_NOWAIT");
          write_wait(nowait_tag, op[41:40]);
        end

        OP_MARK: begin
          last_mark = longint'(op[31:0]);
          $display("MARK %0d", op[31:0]);
        end

        default:
          fail($sformatf("unknown opcode %02h", op[63:56]));
      endcase

      op_index++;
    end
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("case=%s", case_name) == 0)
      fail("no +case=NAME given");
    void'($value$plusargs("re_gap=%d", re_gap));
    void'($value$plusargs("sci_gap=%d", sci_gap));
    void'($value$plusargs("rpt_stall=%d", rpt_stall));
    axil_stall = rpt_stall;
    void'($value$plusargs("axil_stall=%d", axil_stall));
    void'($value$plusargs("seed=%d", seed));
    re_random = seeded(seed, 32'h5245_0001);
    sci_random = seeded(seed, 32'h5343_0002);
    rpt_random = seeded(seed, 32'h5250_0003);
    axil_random = seeded(seed, 32'h4158_0004);
    fill_random = seeded(seed, 32'h4649_0005);
    load_case();

    // power-up: both resets, then the core, then the register domain after axil_clk has run
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    started = 1'b1;
    rst_n = 1'b1;
    repeat (16)
      @(negedge clk);
    axil_rst_n = 1'b1;
    last_progress = cycle;

    run_ops();

    if (rpt_index != rpt_lines)
      fail($sformatf("END with %0d of %0d report beats received", rpt_index, rpt_lines));
    if (re_next != re_released || sci_next != sci_released)
      fail("END with RE beats or SCI words not accepted");
    if (write_responded != write_issued)
      fail("END with a register write unanswered");

    // late beats
    repeat (200)
      @(negedge clk);
    if (rpt_index != rpt_lines)
      fail("report beats after END");
    finished = 1'b1;

    $display("zslm_tb: case %s, %0d report beats matched, %0d cycles", case_name, rpt_matched, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (latency_slots > 0 && rpt_stall == 0)
      $display("FIGURE report_latency_cycles %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
