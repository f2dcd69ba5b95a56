// Pipeline latency bounds of the RE read path and the state-update loop, measured on the RTL under one bench case.
module zslm_latency_tb;

  localparam int N_LANES = 4;
  localparam int RE_BANKS = 16;
  localparam int CS_BANKS = 16;
  localparam int PS_BANKS = 2;
  localparam int RE_BOUND = 4;        // bank address (cycle 0) to lane input register (cycle 3)
  localparam int UPDATE_BOUND = 7;    // read address (cycle 0) to write (cycle 6)
  localparam int HISTORY = 16;

  zslm_tb bench ();

  logic clk;
  longint edge_count = 0;

  assign clk = bench.clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // RE BANK READS
  // A bank read at edge k shows on the macro output after it, so the word that edge k read is
  // taken from the output at edge k + 1.
  logic [RE_BANKS-1:0] re_read_at [HISTORY];
  logic [127:0]        re_word_at [HISTORY][RE_BANKS];
  logic [RE_BANKS-1:0] re_read;
  logic [RE_BANKS-1:0][127:0] re_rdata;

  for (genvar b = 0; b < RE_BANKS; b++) begin : g_re_bank
    assign re_read[b] = bench.dut.u_re_read.g_bank[b].u_ram.ce && !bench.dut.u_re_read.g_bank[b].u_ram.we;
    assign re_rdata[b] = bench.dut.u_re_read.g_bank[b].u_ram.rdata;
  end

  always @(posedge clk) begin
    re_read_at[edge_count % HISTORY] <= re_read;
    for (int b = 0; b < RE_BANKS; b++) begin
      re_word_at[(edge_count + HISTORY - 1) % HISTORY][b] <= re_rdata[b];
    end
  end

  // LANE INPUTS
  // Each RE that a lane's input register takes must be a 32-bit slice of a word read at most
  // RE_BOUND - 1 edges before. The words of the last edge before are complete only from the
  // next edge on, so the search looks back from two edges before to RE_BOUND - 1.
  longint re_checked = 0;
  longint re_late = 0;
  int     re_worst = 0;

  function automatic int re_latency(input logic [31:0] value, input longint at_edge);
    for (int back = 2; back < HISTORY - 1; back++) begin
      int slot = int'((at_edge - back) % HISTORY);
      if (at_edge - back < 0)
        return -1;
      for (int b = 0; b < RE_BANKS; b++) begin
        if (re_read_at[slot][b]) begin
          for (int j = 0; j < 4; j++) begin
            if (re_word_at[slot][b][32 * j +: 32] === value)
              return back + 1;
          end
        end
      end
    end
    return -1;
  endfunction

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane_check
    always @(posedge clk) begin
      if (bench.dut.g_lane[i].u_lane.re_valid && !bench.dut.g_lane[i].u_lane.rst) begin
        int latency;

        latency = re_latency(bench.dut.g_lane[i].u_lane.re_data, edge_count);
        re_checked++;
        if (latency < 0 || latency > RE_BOUND) begin
          re_late++;
          $error("LATENCY FAIL lane %0d took %08h at edge %0d, not read from a bank within %0d cycles",
                 i, bench.dut.g_lane[i].u_lane.re_data, edge_count, RE_BOUND);
        end else if (latency > re_worst) begin
          re_worst = latency;
        end
      end
    end
  end

  // STATE BANK PORTS
  // Channel-state banks first, then the two peer-state banks. A write that is not a zero write
  // is an update's write-back and must follow a read of its address within UPDATE_BOUND cycles.
  localparam int STATE_BANKS = CS_BANKS + PS_BANKS;

  logic [STATE_BANKS-1:0]      state_ce;
  logic [STATE_BANKS-1:0]      state_we;
  logic [STATE_BANKS-1:0][7:0] state_addr;

  for (genvar b = 0; b < CS_BANKS; b++) begin : g_cs_port
    assign state_ce[b] = bench.dut.u_state.g_cs[b].u_ram.ce;
    assign state_we[b] = bench.dut.u_state.g_cs[b].u_ram.we;
    assign state_addr[b] = bench.dut.u_state.g_cs[b].u_ram.addr;
  end

  for (genvar b = 0; b < PS_BANKS; b++) begin : g_ps_port
    assign state_ce[CS_BANKS + b] = bench.dut.u_state.g_ps[b].u_ram.ce;
    assign state_we[CS_BANKS + b] = bench.dut.u_state.g_ps[b].u_ram.we;
    assign state_addr[CS_BANKS + b] = bench.dut.u_state.g_ps[b].u_ram.addr;
  end

  // WRITE-BACK CHECK
  longint state_last_read [STATE_BANKS][256];
  logic   zero_write_before = 1'b1;
  longint write_backs = 0;
  longint write_backs_late = 0;
  int     update_worst = 0;

  initial begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      for (int a = 0; a < 256; a++) begin
        state_last_read[b][a] = -1;
      end
    end
  end

  always @(posedge clk) begin
    zero_write_before <= bench.dut.u_state.zero_write;
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (state_ce[b] === 1'b1 && state_we[b] === 1'b0) begin
        state_last_read[b][state_addr[b]] = edge_count;
      end else if (state_ce[b] === 1'b1 && state_we[b] === 1'b1 && zero_write_before === 1'b0) begin
        longint read_edge;
        int     latency;

        read_edge = state_last_read[b][state_addr[b]];
        latency = read_edge < 0 ? -1 : int'(edge_count - read_edge + 1);
        write_backs++;
        if (latency < 0 || latency > UPDATE_BOUND) begin
          write_backs_late++;
          $error("LATENCY FAIL state bank %0d address %0d written at edge %0d, %0d cycles after its read (bound %0d)",
                 b, state_addr[b], edge_count, latency, UPDATE_BOUND);
        end else if (latency > update_worst) begin
          update_worst = latency;
        end
      end
    end
  end

  // SUMMARY
  final begin
    if (re_checked == 0 || write_backs == 0) begin
      $display("LATENCY FAIL nothing to measure: %0d lane inputs, %0d write-backs", re_checked, write_backs);
    end else if (re_late != 0 || write_backs_late != 0) begin
      $display("LATENCY FAIL %0d of %0d lane inputs and %0d of %0d write-backs over their bounds",
               re_late, re_checked, write_backs_late, write_backs);
    end else begin
      $display("LATENCY PASS RE bank to lane input at most %0d cycles over %0d REs (bound %0d); state read to write-back at most %0d cycles over %0d write-backs (bound %0d)",
               re_worst, re_checked, RE_BOUND, update_worst, write_backs, UPDATE_BOUND);
    end
  end

endmodule
