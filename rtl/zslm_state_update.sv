// Read, filter and write back the channel-state and peer-state words in job order.
module zslm_state_update #(
  parameter int N_LANES = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      est_phase,
  input  logic                      sinr_phase,
  input  logic                      seq_reset,
  input  logic [N_LANES-1:0]        res_valid,
  input  logic [N_LANES-1:0][5:0]   res_seq,
  input  logic [N_LANES-1:0][6:0]   res_peer,
  input  logic [N_LANES-1:0][4:0]   res_subch,
  input  logic [N_LANES-1:0]        res_port,
  input  logic [N_LANES-1:0][39:0]  res_s,
  input  logic [N_LANES-1:0][39:0]  res_n,
  input  logic [N_LANES-1:0][39:0]  res_tr,
  input  logic [N_LANES-1:0][39:0]  res_ti,
  input  logic [N_LANES-1:0][39:0]  res_fr,
  input  logic [N_LANES-1:0][39:0]  res_fi,
  output logic [N_LANES-1:0]        res_ready,
  input  logic                      drop_valid,
  input  logic [6:0]                drop_peer,
  input  logic                      drop_port,
  output logic                      drop_ready,
  input  logic                      clear_valid,
  input  logic [6:0]                clear_peer,
  output logic                      clear_done,
  input  logic [2:0]                k_cs,
  input  logic [2:0]                k_ps,
  input  logic                      sinr_rd_valid,
  input  logic [3:0]                sinr_rd_bank,
  input  logic [7:0]                sinr_rd_addr,
  output logic [63:0]               sinr_rd_data,
  input  logic                      sinr_ps_rd_valid,
  input  logic [7:0]                sinr_ps_rd_addr,
  output logic [127:0]              sinr_ps_rd_data,
  output logic                      state_idle,
  output logic                      sweep_done
);

  localparam int LAST_STAGE = 6;   // the write-back sits in the bank flops in cycle 6

  // RESULT INTAKE
  logic [5:0]               expected_seq;
  logic [N_LANES-1:0]       match;
  logic                     accept_open;
  logic                     take_drop;
  logic                     take_result;
  logic [6:0]               pick_peer;
  logic [4:0]               pick_subch;
  logic                     pick_port;
  logic [39:0]              pick_s;
  logic [39:0]              pick_n;
  logic [39:0]              pick_tr;
  logic [39:0]              pick_ti;
  logic [39:0]              pick_fr;
  logic [39:0]              pick_fi;

  // PIPELINE ENTRY
  logic                     entry_valid;
  logic                     entry_drop;
  logic [6:0]               entry_peer;
  logic [4:0]               entry_subch;
  logic                     entry_port;
  logic [39:0]              entry_s;
  logic [39:0]              entry_n;
  logic signed [39:0]       entry_tr;
  logic signed [39:0]       entry_ti;
  logic signed [39:0]       entry_fr;
  logic signed [39:0]       entry_fi;
  logic                     hazard;
  logic                     issue;

  // STAGE CONTROL
  logic [LAST_STAGE:0]      stage_valid;
  logic [LAST_STAGE:0]      stage_drop;
  logic [LAST_STAGE:0][6:0] stage_peer;
  logic [LAST_STAGE:0][4:0] stage_subch;
  logic [LAST_STAGE:0]      stage_port;

  // ZERO WRITES
  logic                     sweep_active;
  logic [7:0]               sweep_addr;
  logic                     clear_pending;
  logic                     clear_half;
  logic [6:0]               clear_peer_held;
  logic                     pipeline_empty;
  logic                     zero_write;
  logic [7:0]               zero_addr;

  // BANK PORTS
  logic [15:0]              cs_ce;
  logic [15:0]              cs_we;
  logic [15:0][7:0]         cs_addr;
  logic [15:0][32:0]        cs_rdata;   // valid, noise_f, sig_f
  logic [32:0]              cs_wdata;
  logic [1:0]               ps_ce;
  logic [1:0]               ps_we;
  logic [1:0][7:0]          ps_addr;
  logic [63:0]              ps0_rdata;
  logic [31:0]              ps1_rdata;
  logic [63:0]              ps0_wdata;
  logic [31:0]              ps1_wdata;
  logic [1:0][3:0]          read_select;
  logic [15:0]              read_onehot;
  logic [32:0]              cs_selected;
  logic                     sinr_ps_read;

  // UPDATE DATAPATH
  logic [9:0]               log_signal;
  logic [9:0]               log_noise;
  logic [24:0]              length_timing;      // length thermometer, bits 39 to 15
  logic [24:0]              length_frequency;
  logic [9:0]               prep_log_signal;
  logic [9:0]               prep_log_noise;
  logic [4:0]               prep_shift_timing;
  logic [4:0]               prep_shift_frequency;
  logic [15:0]              prep_tr;
  logic [15:0]              prep_ti;
  logic [15:0]              prep_fr;
  logic [15:0]              prep_fi;
  logic [9:0]               s2_log_signal;
  logic [9:0]               s2_log_noise;
  logic signed [15:0]       s2_tr;
  logic signed [15:0]       s2_ti;
  logic signed [15:0]       s2_fr;
  logic signed [15:0]       s2_fi;
  logic [3:0][15:0]         base_ps;
  logic [3:0][16:0]         diff_ps;
  logic [3:0][15:0]         new_ps;
  logic [3:0][15:0]         old_ps;
  logic                     first_estimate;
  logic [15:0]              estimates_next;
  logic [15:0]              drops_next;
  logic [32:0]              s3_cs_word;
  logic [9:0]               s3_log_signal;
  logic [9:0]               s3_log_noise;
  logic [3:0][15:0]         s3_base_ps;
  logic [3:0][16:0]         s3_diff_ps;
  logic [2:0]               s3_shift_ps;
  logic [15:0]              s3_estimates;
  logic [15:0]              s3_drops;
  logic [1:0][15:0]         base_cs;
  logic [1:0][16:0]         diff_cs;
  logic [1:0][15:0]         s4_base_cs;
  logic [1:0][16:0]         s4_diff_cs;
  logic [2:0]               s4_shift_cs;
  logic [3:0][15:0]         s4_base_ps;
  logic [3:0][16:0]         s4_step_ps;
  logic [15:0]              s4_estimates;
  logic [15:0]              s4_drops;
  logic [1:0][16:0]         step_cs;
  logic [32:0]              s5_cs_word;
  logic [63:0]              s5_ps0_word;
  logic [31:0]              s5_ps1_word;

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (&value) ? value : value + 16'd1;
  endfunction

  // Thermometer of the bit length of |value|: bit i is set when the length exceeds i.
  function automatic logic [39:0] magnitude_length(input logic [39:0] value);
    logic [39:0] ones;
    logic [39:0] smear;
    logic        low_run;
    ones = value ^ {40{value[39]}};
    smear = ones;
    for (int step = 1; step < 40; step = step * 2) begin
      smear = smear | (smear >> step);
    end
    // A negative value gains a bit when its complement is a run of ones from bit 0.
    low_run = &(~ones[39:1] | ones[38:0]);
    return (value[39] && low_run) ? {smear[38:0], 1'b1} : smear;
  endfunction

  // Shift that brings a value to 16 signed bits, from length thermometer bits 39 to 15.
  function automatic logic [4:0] norm_shift(input logic [24:0] above);
    logic [26:0] bounded;
    logic [25:0] edge_found;
    logic [4:0]  shift;
    bounded = {1'b0, above, 1'b1};
    edge_found = bounded[25:0] & ~bounded[26:1];
    shift = '0;
    for (int count = 0; count <= 25; count++) begin
      shift = shift | ({5{edge_found[count]}} & 5'(count));
    end
    return shift;
  endfunction

  function automatic logic same_word(
    input logic       drop_a,
    input logic [6:0] peer_a,
    input logic [4:0] subch_a,
    input logic       port_a,
    input logic       drop_b,
    input logic [6:0] peer_b,
    input logic [4:0] subch_b,
    input logic       port_b
  );
    return peer_a == peer_b && (port_a == port_b || (!drop_a && !drop_b && subch_a == subch_b));
  endfunction

  // RESULT INTAKE
  always_ff @(posedge clk) begin
    if (rst || seq_reset) begin
      expected_seq <= '0;
    end else if (take_result) begin
      expected_seq <= expected_seq + 6'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      match[lane] = res_valid[lane] && res_seq[lane] == expected_seq;
    end
  end

  // Drops go first, because the scheduler may wait on one before dispatching more jobs. The
  // entry takes a new update once the last one has left read cycle 0.
  assign accept_open = est_phase && !entry_valid && !stage_valid[0] && !sweep_active;
  assign drop_ready = accept_open;
  assign take_drop = drop_valid && accept_open;
  assign res_ready = (accept_open && !drop_valid) ? match : '0;
  assign take_result = |res_ready;

  always_comb begin
    pick_peer = '0;
    pick_subch = '0;
    pick_port = 1'b0;
    pick_s = '0;
    pick_n = '0;
    pick_tr = '0;
    pick_ti = '0;
    pick_fr = '0;
    pick_fi = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      pick_peer = pick_peer | ({7{match[lane]}} & res_peer[lane]);
      pick_subch = pick_subch | ({5{match[lane]}} & res_subch[lane]);
      pick_port = pick_port | (match[lane] & res_port[lane]);
      pick_s = pick_s | ({40{match[lane]}} & res_s[lane]);
      pick_n = pick_n | ({40{match[lane]}} & res_n[lane]);
      pick_tr = pick_tr | ({40{match[lane]}} & res_tr[lane]);
      pick_ti = pick_ti | ({40{match[lane]}} & res_ti[lane]);
      pick_fr = pick_fr | ({40{match[lane]}} & res_fr[lane]);
      pick_fi = pick_fi | ({40{match[lane]}} & res_fi[lane]);
    end
  end

  // PIPELINE ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take_drop || take_result || (entry_valid && !issue);
    end
  end

  always_ff @(posedge clk) begin
    if (take_drop) begin
      entry_drop <= 1'b1;
      entry_peer <= drop_peer;
      entry_port <= drop_port;
    end else if (take_result) begin
      entry_drop <= 1'b0;
      entry_peer <= pick_peer;
      entry_port <= pick_port;
    end
    if (take_result) begin
      entry_subch <= pick_subch;
      entry_s <= pick_s;
      entry_n <= pick_n;
      entry_tr <= pick_tr;
      entry_ti <= pick_ti;
      entry_fr <= pick_fr;
      entry_fi <= pick_fi;
    end
  end

  // An update waits here until every earlier update to a word it touches has been written
  // back. Every update touches peer-state bank 1, so one in stage 5 always holds it, because
  // its write-back takes the bank flops in the same cycle as the new read.
  always_comb begin
    hazard = 1'b0;
    for (int stage = 0; stage < LAST_STAGE - 1; stage++) begin
      if (stage_valid[stage] && same_word(stage_drop[stage], stage_peer[stage], stage_subch[stage], stage_port[stage],
                                          entry_drop, entry_peer, entry_subch, entry_port)) begin
        hazard = 1'b1;
      end
    end
  end

  assign issue = entry_valid && !hazard && !stage_valid[LAST_STAGE-1] && !sweep_active && !clear_pending;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_drop[0] <= entry_drop;
    stage_peer[0] <= entry_peer;
    stage_subch[0] <= entry_subch;
    stage_port[0] <= entry_port;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      stage_drop[stage] <= stage_drop[stage-1];
      stage_peer[stage] <= stage_peer[stage-1];
      stage_subch[stage] <= stage_subch[stage-1];
      stage_port[stage] <= stage_port[stage-1];
    end
  end

  assign pipeline_empty = ~|stage_valid[LAST_STAGE-1:0];
  assign state_idle = !entry_valid && !(|stage_valid) && !clear_pending;

  // ZERO WRITES
  // Done rises once the write of address 255 has been made.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= !sweep_active;
      if (sweep_active) begin
        sweep_addr <= sweep_addr + 8'd1;
        sweep_active <= !(&sweep_addr);
      end
    end
  end

  // A clear waits for the pipeline to drain, so that no update read before it writes after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      clear_half <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_valid) begin
        clear_pending <= 1'b1;
        clear_half <= 1'b0;
      end else if (clear_pending && pipeline_empty && !sweep_active) begin
        clear_half <= !clear_half;
        if (clear_half) begin
          clear_pending <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      clear_peer_held <= clear_peer;
    end
  end

  assign zero_write = sweep_active || (clear_pending && pipeline_empty && !clear_valid);
  assign zero_addr = sweep_active ? sweep_addr : {clear_peer_held, clear_half};

  // BANK PORTS
  for (genvar bank = 0; bank < 16; bank++) begin : g_cs
    logic        write_back;
    logic        read;
    logic [63:0] ram_rdata;
    logic [30:0] unused_rdata;   // always zero

    assign write_back = stage_valid[LAST_STAGE-1] && !stage_drop[LAST_STAGE-1] && stage_subch[LAST_STAGE-1][3:0] == 4'(bank);
    assign read = (issue && !entry_drop && entry_subch[3:0] == 4'(bank)) || (sinr_phase && sinr_rd_valid && sinr_rd_bank == 4'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        cs_ce[bank] <= 1'b0;
        cs_we[bank] <= 1'b0;
      end else begin
        cs_ce[bank] <= zero_write || write_back || read;
        cs_we[bank] <= zero_write || write_back;
      end
    end

    always_ff @(posedge clk) begin
      if (zero_write) begin
        cs_addr[bank] <= zero_addr;
      end else if (write_back) begin
        cs_addr[bank] <= {stage_peer[LAST_STAGE-1], stage_subch[LAST_STAGE-1][4]};
      end else if (sinr_phase) begin
        cs_addr[bank] <= sinr_rd_addr;
      end else begin
        cs_addr[bank] <= {entry_peer, entry_subch[4]};
      end
    end

    zslm_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (cs_ce[bank]),
      .we    (cs_we[bank]),
      .addr  (cs_addr[bank]),
      .wdata ({cs_wdata[32], 31'b0, cs_wdata[31:0]}),
      .rdata (ram_rdata)
    );

    assign unused_rdata = ram_rdata[62:32];

    always_ff @(posedge clk) begin
      cs_rdata[bank] <= {ram_rdata[63], ram_rdata[31:0]};
    end
  end

  // The SINR engine reads both peer-state banks at one address.
  assign sinr_ps_read = sinr_phase && sinr_ps_rd_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ps
    logic        write_back;
    logic        read;
    logic [63:0] ram_rdata;

    // Bank 1 holds the counters, which drops update as well.
    if (bank == 0) begin : g_correlations
      assign write_back = stage_valid[LAST_STAGE-1] && !stage_drop[LAST_STAGE-1];
      assign read = (issue && !entry_drop) || sinr_ps_read;
    end else begin : g_counters
      assign write_back = stage_valid[LAST_STAGE-1];
      assign read = issue || sinr_ps_read;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ps_ce[bank] <= 1'b0;
        ps_we[bank] <= 1'b0;
      end else begin
        ps_ce[bank] <= zero_write || write_back || read;
        ps_we[bank] <= zero_write || write_back;
      end
    end

    always_ff @(posedge clk) begin
      if (zero_write) begin
        ps_addr[bank] <= zero_addr;
      end else if (write_back) begin
        ps_addr[bank] <= {stage_peer[LAST_STAGE-1], stage_port[LAST_STAGE-1]};
      end else if (sinr_phase) begin
        ps_addr[bank] <= sinr_ps_rd_addr;
      end else begin
        ps_addr[bank] <= {entry_peer, entry_port};
      end
    end

    zslm_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ps_ce[bank]),
      .we    (ps_we[bank]),
      .addr  (ps_addr[bank]),
      .wdata (bank == 0 ? ps0_wdata : {32'b0, ps1_wdata}),
      .rdata (ram_rdata)
    );

    if (bank == 0) begin : g_correlation_data
      always_ff @(posedge clk) begin
        ps0_rdata <= ram_rdata;
      end
    end else begin : g_counter_data
      logic [31:0] unused_rdata;   // always zero

      assign unused_rdata = ram_rdata[63:32];

      always_ff @(posedge clk) begin
        ps1_rdata <= ram_rdata[31:0];
      end
    end
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (zero_write) begin
      cs_wdata <= '0;
      ps0_wdata <= '0;
      ps1_wdata <= '0;
    end else begin
      cs_wdata <= s5_cs_word;
      ps0_wdata <= s5_ps0_word;
      ps1_wdata <= s5_ps1_word;
    end
  end

  // READ SELECT
  // The bank select is one-hot by the time the data flops are loaded, so the select after
  // them is a single AND-OR level deep.
  always_ff @(posedge clk) begin
    read_select[0] <= sinr_phase ? sinr_rd_bank : entry_subch[3:0];
    read_select[1] <= read_select[0];
    read_onehot <= 16'b1 << read_select[1];
  end

  always_comb begin
    cs_selected = '0;
    for (int bank = 0; bank < 16; bank++) begin
      cs_selected = cs_selected | ({33{read_onehot[bank]}} & cs_rdata[bank]);
    end
  end

  assign sinr_rd_data = {cs_selected[32], 31'b0, cs_selected[31:0]};

  // Bits 63:32 of a counter word are never written with anything but zero.
  assign sinr_ps_rd_data = {32'b0, ps1_rdata, ps0_rdata};

  // RESULT PREPARATION
  // The logarithms and norm16 shifts are formed from the entry while it waits. It stays
  // unchanged until the end of read cycle 1, when the prepared values move into stage 2.
  assign length_timing = 25'((magnitude_length(entry_tr) | magnitude_length(entry_ti)) >> 15);
  assign length_frequency = 25'((magnitude_length(entry_fr) | magnitude_length(entry_fi)) >> 15);

  zslm_log2 #(
    .WIDTH (40)
  ) u_log_signal (
    .value (entry_s),
    .log   (log_signal)
  );

  zslm_log2 #(
    .WIDTH (40)
  ) u_log_noise (
    .value (entry_n),
    .log   (log_noise)
  );

  always_ff @(posedge clk) begin
    prep_log_signal <= log_signal;
    prep_log_noise <= log_noise;
    prep_shift_timing <= norm_shift(length_timing);
    prep_shift_frequency <= norm_shift(length_frequency);
  end

  always_ff @(posedge clk) begin
    prep_tr <= 16'(entry_tr >>> prep_shift_timing);
    prep_ti <= 16'(entry_ti >>> prep_shift_timing);
    prep_fr <= 16'(entry_fr >>> prep_shift_frequency);
    prep_fi <= 16'(entry_fi >>> prep_shift_frequency);
  end

  // CYCLE 1, HAND-OVER
  always_ff @(posedge clk) begin
    s2_log_signal <= prep_log_signal;
    s2_log_noise <= prep_log_noise;
    s2_tr <= prep_tr;
    s2_ti <= prep_ti;
    s2_fr <= prep_fr;
    s2_fi <= prep_fi;
  end

  // CYCLE 2, SELECT AND PEER-STATE DIFFERENCES
  // A first estimate takes the new values, which is the filter with a zero base and no shift.
  assign first_estimate = ps1_rdata[15:0] == 16'd0;
  assign old_ps[0] = ps0_rdata[15:0];
  assign old_ps[1] = ps0_rdata[31:16];
  assign old_ps[2] = ps0_rdata[47:32];
  assign old_ps[3] = ps0_rdata[63:48];
  assign new_ps[0] = s2_tr;
  assign new_ps[1] = s2_ti;
  assign new_ps[2] = s2_fr;
  assign new_ps[3] = s2_fi;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      base_ps[field] = first_estimate ? 16'd0 : old_ps[field];
      diff_ps[field] = {new_ps[field][15], new_ps[field]} - {base_ps[field][15], base_ps[field]};
    end
  end

  assign estimates_next = stage_drop[2] ? ps1_rdata[15:0] : saturating_increment(ps1_rdata[15:0]);
  assign drops_next = stage_drop[2] ? saturating_increment(ps1_rdata[31:16]) : ps1_rdata[31:16];

  always_ff @(posedge clk) begin
    s3_cs_word <= cs_selected;
    s3_log_signal <= s2_log_signal;
    s3_log_noise <= s2_log_noise;
    s3_base_ps <= base_ps;
    s3_diff_ps <= diff_ps;
    s3_shift_ps <= first_estimate ? 3'd0 : k_ps;
    s3_estimates <= estimates_next;
    s3_drops <= drops_next;
  end

  // CYCLE 3, CHANNEL-STATE DIFFERENCES AND PEER-STATE SHIFT
  // An invalid channel-state word takes the new values in the same way.
  assign base_cs[0] = s3_cs_word[32] ? s3_cs_word[15:0] : 16'd0;
  assign base_cs[1] = s3_cs_word[32] ? s3_cs_word[31:16] : 16'd0;
  assign diff_cs[0] = $signed({3'b000, s3_log_signal, 4'b0000}) - $signed({1'b0, base_cs[0]});
  assign diff_cs[1] = $signed({3'b000, s3_log_noise, 4'b0000}) - $signed({1'b0, base_cs[1]});

  always_ff @(posedge clk) begin
    s4_base_cs <= base_cs;
    s4_diff_cs <= diff_cs;
    s4_shift_cs <= s3_cs_word[32] ? k_cs : 3'd0;
    s4_base_ps <= s3_base_ps;
    for (int field = 0; field < 4; field++) begin
      s4_step_ps[field] <= $signed(s3_diff_ps[field]) >>> s3_shift_ps;
    end
    s4_estimates <= s3_estimates;
    s4_drops <= s3_drops;
  end

  // CYCLE 4, FILTER SUMS
  always_comb begin
    for (int field = 0; field < 2; field++) begin
      step_cs[field] = $signed(s4_diff_cs[field]) >>> s4_shift_cs;
    end
  end

  always_ff @(posedge clk) begin
    s5_cs_word <= {1'b1, s4_base_cs[1] + step_cs[1][15:0], s4_base_cs[0] + step_cs[0][15:0]};
    s5_ps0_word <= {s4_base_ps[3] + s4_step_ps[3][15:0], s4_base_ps[2] + s4_step_ps[2][15:0],
                    s4_base_ps[1] + s4_step_ps[1][15:0], s4_base_ps[0] + s4_step_ps[0][15:0]};
    s5_ps1_word <= {s4_drops, s4_estimates};
  end

  // CHECKS
  // An update reads its words in cycle 0 and the same update writes them back in cycle 6.
  a_read_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !stage_valid[0] || (ps_ce[1] && !ps_we[1] && ps_addr[1] == {stage_peer[0], stage_port[0]}
                        && (stage_drop[0] || (cs_ce[stage_subch[0][3:0]] && !cs_we[stage_subch[0][3:0]]
                                              && cs_addr[stage_subch[0][3:0]] == {stage_peer[0], stage_subch[0][4]}))));

  a_write_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !stage_valid[LAST_STAGE] || (ps_ce[1] && ps_we[1] && ps_addr[1] == {stage_peer[LAST_STAGE], stage_port[LAST_STAGE]}
                                 && (stage_drop[LAST_STAGE] || (cs_ce[stage_subch[LAST_STAGE][3:0]] && cs_we[stage_subch[LAST_STAGE][3:0]]
                                     && cs_addr[stage_subch[LAST_STAGE][3:0]] == {stage_peer[LAST_STAGE], stage_subch[LAST_STAGE][4]}))));

  // No update is read while an earlier one to a word it touches has yet to be written back,
  // and a read never shares the bank flops with a write-back.
  for (genvar stage = 1; stage < LAST_STAGE; stage++) begin : g_hazard_check
    a_no_overtake: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(stage_valid[0] && stage_valid[stage] && same_word(stage_drop[stage], stage_peer[stage], stage_subch[stage], stage_port[stage],
                                                          stage_drop[0], stage_peer[0], stage_subch[0], stage_port[0])));
  end

  a_read_meets_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(stage_valid[0] && stage_valid[LAST_STAGE]));

  a_phases_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sinr_phase && !pipeline_empty));

  // A zero write takes the bank flops ahead of a SINR read, which would then be lost.
  a_sinr_read_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(sinr_phase && (sinr_rd_valid || sinr_ps_rd_valid) && zero_write));

endmodule
