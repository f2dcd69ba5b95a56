// Slot scheduler: SCI intake, peer lookup, link operations, collision resolution and job dispatch.
module zslm_scheduler #(
    parameter int N_LANES = 6
) (
    input  logic               clk,
    input  logic               rst,
    input  logic [63:0]        sci_data,
    input  logic               sci_valid,
    output logic               sci_ready,
    input  logic               tmr_slot,
    input  logic [7:0]         tmr_tx_mask,
    input  logic [4:0]         cfg_n_subch,
    input  logic [2:0]         cfg_k_cs,
    input  logic [2:0]         cfg_k_ps,
    input  logic               link_req,
    input  logic               link_insert,
    input  logic [6:0]         link_peer,
    input  logic [7:0]         link_src,
    input  logic [15:0]        link_dst,
    input  logic               re_slot_done,
    input  logic               re_framing_err,
    input  logic [N_LANES-1:0] lane_idle,
    input  logic               state_idle,
    input  logic               state_sweep_done,
    input  logic               clear_done,
    input  logic               drop_ready,
    input  logic               sinr_done,
    input  logic               summary_ready,
    output logic               accept_enable,
    output logic               re_release,
    output logic [N_LANES-1:0] job_valid,
    output logic [6:0]         job_peer,
    output logic [4:0]         job_subch,
    output logic               job_port,
    output logic [15:0]        job_n_id,
    output logic [6:0]         job_slot_num,
    output logic [5:0]         job_seq,
    output logic               seq_reset,
    output logic [2:0]         slot_k_cs,
    output logic [2:0]         slot_k_ps,
    output logic               drop_valid,
    output logic [6:0]         drop_peer,
    output logic               drop_port,
    output logic               clear_valid,
    output logic [6:0]         clear_peer,
    output logic               est_phase,
    output logic               sinr_phase,
    output logic               sinr_start,
    output logic [4:0]         sinr_n_subch,
    output logic [127:0]       sinr_active,
    output logic [2:0]         sinr_slot_tag,
    output logic               summary_valid,
    output logic [63:0]        summary_data,
    output logic               link_ack,
    output logic               link_failed,
    output logic [7:0]         link_place,
    output logic               core_ready,
    output logic               slot_busy,
    output logic [3:0]         event_toggle,
    output logic [15:0]        slots_processed,
    output logic [15:0]        slots_skipped
);

  localparam int CLAIMS = 64;
  localparam int SUBCHANNELS = 27;
  localparam int PAIRS = 2 * SUBCHANNELS;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [3:0] {
    SLOT_SWEEP,
    SLOT_IDLE,
    SLOT_LINK_READ,
    SLOT_LINK_CLEAR,
    SLOT_EST,
    SLOT_DRAIN,
    SLOT_SINR_START,
    SLOT_SINR,
    SLOT_SUMMARY
  } slot_state_t;

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_OWNERS,
    GEN_FETCH,
    GEN_COVER,
    GEN_EMIT,
    GEN_DONE
  } gen_state_t;

  function automatic logic [PAIRS-1:0] lowest_pair(input logic [PAIRS-1:0] pairs);
    logic [PAIRS-1:0] result;
    logic             seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < PAIRS; i++) begin
      result[i] = pairs[i] & !seen;
      seen = seen | pairs[i];
    end
    return result;
  endfunction

  function automatic logic [5:0] pair_index(input logic [PAIRS-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < PAIRS; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  slot_state_t slot_state;
  gen_state_t  gen_state;

  // RESET SWEEP
  logic [8:0] sweep_count;
  logic       sweep_done;
  logic       core_ready_q;

  assign sweep_done = sweep_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= sweep_done && state_sweep_done;
    end
  end

  assign core_ready = core_ready_q;
  assign accept_enable = core_ready_q;

  // TRANSMIT MASK
  logic [7:0] tx_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_mask_q <= '0;
    end else if (tmr_slot && core_ready_q) begin
      tx_mask_q <= tmr_tx_mask;
    end
  end

  // SCI INTAKE
  logic        sci_ready_q;
  logic        sci_accept;
  logic        sci_take_q;
  logic [61:0] sci_word_q;
  logic        sci_end_q;
  logic        intake_open;
  logic        intake_open_next;
  logic        buffer_release;
  logic        buffer_released;
  logic        list_closed;
  logic [6:0]  claim_count;
  logic [6:0]  tag_count [8];
  logic        claim_overflow;
  logic [2:0]  marker_tag;
  logic [6:0]  marker_slot;
  logic [6:0]  stale_count;
  logic [6:0]  stale_now;
  logic        store_write;
  logic        overflow_now;
  logic        marker_now;

  assign sci_accept = sci_valid && sci_ready_q;
  assign sci_ready = sci_ready_q;

  // The marker bit is taken straight from the port so that sci_ready drops in the next cycle.
  always_comb begin
    intake_open_next = intake_open;
    if (buffer_release) begin
      intake_open_next = 1'b1;
    end else if (sci_accept && sci_data[63]) begin
      intake_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_open <= 1'b1;
      sci_ready_q <= 1'b0;
      sci_take_q <= 1'b0;
    end else begin
      intake_open <= intake_open_next;
      sci_ready_q <= core_ready_q && intake_open_next;
      sci_take_q <= sci_accept;
    end
  end

  // The word is taken every cycle, and sci_take_q marks the cycles that count.
  always_ff @(posedge clk) begin
    sci_word_q <= sci_data[61:0];
    sci_end_q <= sci_data[63];
  end

  assign marker_now = sci_take_q && sci_end_q;
  assign store_write = sci_take_q && !sci_end_q && !claim_count[6];
  assign overflow_now = sci_take_q && !sci_end_q && claim_count[6];
  assign stale_now = claim_count - tag_count[sci_word_q[54:52]];

  always_ff @(posedge clk) begin
    if (rst || buffer_release) begin
      list_closed <= 1'b0;
      claim_count <= '0;
      claim_overflow <= 1'b0;
      for (int t = 0; t < 8; t++) begin
        tag_count[t] <= '0;
      end
    end else begin
      if (marker_now) begin
        list_closed <= 1'b1;
      end
      if (store_write) begin
        claim_count <= claim_count + 7'd1;
        tag_count[sci_word_q[54:52]] <= tag_count[sci_word_q[54:52]] + 7'd1;
      end
      if (overflow_now) begin
        claim_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_tag <= '0;
      marker_slot <= '0;
      stale_count <= '0;
    end else if (marker_now) begin
      marker_tag <= sci_word_q[54:52];
      marker_slot <= sci_word_q[61:55];
      stale_count <= stale_now;
    end
  end

  // CLAIM STORE
  logic [7:0]  claim_src    [CLAIMS];
  logic [15:0] claim_dst    [CLAIMS];
  logic [4:0]  claim_first  [CLAIMS];
  logic [4:0]  claim_number [CLAIMS];
  logic [1:0]  claim_mask   [CLAIMS];
  logic [15:0] claim_n_id   [CLAIMS];
  logic [2:0]  claim_tag    [CLAIMS];

  always_ff @(posedge clk) begin
    if (store_write) begin
      claim_src[claim_count[5:0]] <= sci_word_q[7:0];
      claim_dst[claim_count[5:0]] <= sci_word_q[23:8];
      claim_first[claim_count[5:0]] <= sci_word_q[28:24];
      claim_number[claim_count[5:0]] <= sci_word_q[33:29];
      claim_mask[claim_count[5:0]] <= sci_word_q[35:34];
      claim_n_id[claim_count[5:0]] <= sci_word_q[51:36];
      claim_tag[claim_count[5:0]] <= sci_word_q[54:52];
    end
  end

  // SLOT START
  logic link_pending;
  logic start_link;
  logic start_slot;
  logic slot_skip;
  logic start_est;
  logic re_done;
  logic re_framing_pending;
  logic [4:0] slot_n_subch;
  logic [2:0] slot_k_cs_q;
  logic [2:0] slot_k_ps_q;
  logic       link_ack_q;

  assign link_pending = link_req && !link_ack_q;
  assign start_link = (slot_state == SLOT_IDLE) && link_pending;
  assign start_slot = (slot_state == SLOT_IDLE) && !link_pending && list_closed && re_done;
  assign slot_skip = tx_mask_q[marker_tag];
  assign start_est = start_slot && !slot_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      re_done <= 1'b0;
      re_framing_pending <= 1'b0;
    end else if (re_slot_done) begin
      re_done <= 1'b1;
      re_framing_pending <= re_framing_err;
    end else if (start_slot) begin
      re_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_n_subch <= '0;
      slot_k_cs_q <= '0;
      slot_k_ps_q <= '0;
    end else if (start_slot) begin
      slot_n_subch <= cfg_n_subch;
      slot_k_cs_q <= cfg_k_cs;
      slot_k_ps_q <= cfg_k_ps;
    end
  end

  assign slot_k_cs = slot_k_cs_q;
  assign slot_k_ps = slot_k_ps_q;
  assign sinr_n_subch = slot_n_subch;

  // PEER-ID TABLE
  logic        pid_ce_q;
  logic        pid_we_q;
  logic [7:0]  pid_addr_q;
  logic [31:0] pid_wdata_q;
  logic [31:0] pid_rdata;
  logic [31:0] pid_rdata_q;

  zslm_sram_256x32 u_pid_ram (
      .clk  (clk),
      .ce   (pid_ce_q),
      .we   (pid_we_q),
      .addr (pid_addr_q),
      .wdata(pid_wdata_q),
      .rdata(pid_rdata)
  );

  // PROBE ISSUE
  // A probe reads the 8 places of one key. A stale claim issues a single empty probe that
  // leaves the table alone, so that lookup results still come back in claim order.
  logic        issue_busy;
  logic [2:0]  issue_step;
  logic        issue_live;
  logic        issue_last;
  logic [7:0]  hash_q;
  logic [23:0] key_issue;
  logic        link_mode;
  logic [6:0]  lookup_index;
  logic [2:0]  lookup_reserved;                 // fetched and not yet walked
  logic        lookup_fetch;
  logic        stage_load;
  logic        stage_valid;
  logic        queue_pop;
  logic [7:0]  lookup_src;
  logic [15:0] lookup_dst;
  logic [2:0]  lookup_tag;
  logic        table_write;
  logic [7:0]  table_write_place;
  logic [31:0] table_write_entry;

  // The next claim's key waits in a stage register, so the store's read mux ends in a flop.
  assign issue_last = issue_busy && ((issue_step == 3'd7) || !issue_live);
  assign lookup_fetch = stage_valid && (lookup_reserved != 3'(QUEUE_DEPTH)) && (!issue_busy || issue_last);
  assign stage_load = (slot_state == SLOT_EST) && !buffer_released && (lookup_index != claim_count)
                      && (!stage_valid || lookup_fetch);

  always_ff @(posedge clk) begin
    if (stage_load) begin
      lookup_src <= claim_src[lookup_index[5:0]];
      lookup_dst <= claim_dst[lookup_index[5:0]];
      lookup_tag <= claim_tag[lookup_index[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
      issue_step <= '0;
      issue_live <= 1'b0;
      hash_q <= '0;
      key_issue <= '0;
      link_mode <= 1'b0;
    end else if (start_link) begin
      issue_busy <= 1'b1;
      issue_step <= '0;
      issue_live <= 1'b1;
      hash_q <= link_src ^ link_dst[7:0] ^ link_dst[15:8];
      key_issue <= {link_src, link_dst};
      link_mode <= 1'b1;
    end else if (lookup_fetch) begin
      issue_busy <= 1'b1;
      issue_step <= '0;
      issue_live <= (lookup_tag == marker_tag);
      hash_q <= lookup_src ^ lookup_dst[7:0] ^ lookup_dst[15:8];
      key_issue <= {lookup_src, lookup_dst};
      link_mode <= 1'b0;
    end else if (issue_busy) begin
      issue_step <= issue_step + 3'd1;
      if (issue_last) begin
        issue_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_est) begin
      lookup_index <= '0;
      lookup_reserved <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (stage_load) begin
        lookup_index <= lookup_index + 7'd1;
      end
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (lookup_fetch) begin
        stage_valid <= 1'b0;
      end
      lookup_reserved <= lookup_reserved + 3'(lookup_fetch) - 3'(queue_pop);
    end
  end

  // TABLE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      pid_ce_q <= 1'b0;
      pid_we_q <= 1'b0;
      pid_addr_q <= '0;
      pid_wdata_q <= '0;
    end else if (!sweep_done) begin
      pid_ce_q <= 1'b1;
      pid_we_q <= 1'b1;
      pid_addr_q <= sweep_count[7:0];
      pid_wdata_q <= '0;
    end else if (table_write) begin
      pid_ce_q <= 1'b1;
      pid_we_q <= 1'b1;
      pid_addr_q <= table_write_place;
      pid_wdata_q <= table_write_entry;
    end else if (issue_busy) begin
      pid_ce_q <= issue_live;
      pid_we_q <= 1'b0;
      pid_addr_q <= hash_q + 8'(issue_step);
    end else begin
      pid_ce_q <= 1'b0;
      pid_we_q <= 1'b0;
    end
  end

  // PROBE RESULTS
  logic        read1_valid;
  logic        read1_first;
  logic        read1_last;
  logic        read1_live;
  logic        read2_valid;
  logic        read2_first;
  logic        read2_last;
  logic        read2_live;
  logic [7:0]  read2_place;
  logic        read3_valid;
  logic        read3_first;
  logic        read3_last;
  logic        read3_live;
  logic [7:0]  read3_place;
  logic [23:0] key_compare;
  logic        probe_hit;
  logic        probe_free;
  logic        found_before;
  logic        free_before;
  logic        result_valid;
  logic        result_found;
  logic [6:0]  result_peer;
  logic [7:0]  result_place;
  logic        result_free;
  logic [7:0]  result_free_place;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read1_valid <= issue_busy;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
      result_valid <= read3_valid && read3_last;
    end
  end

  always_ff @(posedge clk) begin
    read1_first <= (issue_step == 3'd0);
    read1_last <= issue_last;
    read1_live <= issue_live;
    read2_first <= read1_first;
    read2_last <= read1_last;
    read2_live <= read1_live;
    read2_place <= pid_addr_q;
    read3_first <= read2_first;
    read3_last <= read2_last;
    read3_live <= read2_live;
    read3_place <= read2_place;
  end

  // The key of a live claim stays in key_issue for 8 cycles, so it is copied here when the
  // claim's first place leaves the macro.
  always_ff @(posedge clk) begin
    if (read2_valid && read2_first) begin
      key_compare <= key_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read2_valid && read2_live) begin
      pid_rdata_q <= pid_rdata;
    end
  end

  assign probe_hit = read3_live && pid_rdata_q[31] && (pid_rdata_q[30:7] == key_compare);
  assign probe_free = read3_live && !pid_rdata_q[31];
  assign found_before = result_found && !read3_first;
  assign free_before = result_free && !read3_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_found <= 1'b0;
      result_peer <= '0;
      result_place <= '0;
      result_free <= 1'b0;
      result_free_place <= '0;
    end else if (read3_valid) begin
      if (!found_before && probe_hit) begin
        result_found <= 1'b1;
        result_peer <= pid_rdata_q[6:0];
        result_place <= read3_place;
      end else if (read3_first) begin
        result_found <= 1'b0;
        result_peer <= '0;
        result_place <= read3_place;
      end
      if (!free_before && probe_free) begin
        result_free <= 1'b1;
        result_free_place <= read3_place;
      end else if (read3_first) begin
        result_free <= 1'b0;
        result_free_place <= read3_place;
      end
    end
  end

  // LOOKUP QUEUE
  logic       queue_found [QUEUE_DEPTH];
  logic [6:0] queue_peer  [QUEUE_DEPTH];
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       head_found;
  logic [6:0] head_peer;

  assign queue_push = result_valid && !link_mode;
  assign head_found = queue_found[queue_read_pointer];
  assign head_peer = queue_peer[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (rst || start_est) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_found[queue_write_pointer] <= result_found;
      queue_peer[queue_write_pointer] <= result_peer;
    end
  end

  // CLAIM COVERAGE
  logic [6:0]       scan_index;
  logic             owners_valid;
  logic [4:0]       walk_first;
  logic [4:0]       walk_number;
  logic [1:0]       walk_mask;
  logic [15:0]      walk_n_id;
  logic [2:0]       walk_tag;
  logic             walk_live;
  logic [5:0]       walk_end;
  logic [PAIRS-1:0] coverage;
  logic [PAIRS-1:0] owner_one;
  logic [PAIRS-1:0] owner_many;

  assign walk_live = (walk_tag == marker_tag);
  assign walk_end = {1'b0, walk_first} + {1'b0, walk_number};

  always_comb begin
    for (int sc = 0; sc < SUBCHANNELS; sc++) begin
      logic covered;
      covered = (5'(sc) >= walk_first) && (6'(sc) < walk_end) && (5'(sc) < slot_n_subch);
      coverage[2*sc] = covered && walk_mask[0];
      coverage[2*sc+1] = covered && walk_mask[1];
    end
  end

  always_ff @(posedge clk) begin
    if ((gen_state == GEN_OWNERS && scan_index != claim_count) || gen_state == GEN_FETCH) begin
      walk_first <= claim_first[scan_index[5:0]];
      walk_number <= claim_number[scan_index[5:0]];
      walk_mask <= claim_mask[scan_index[5:0]];
      walk_n_id <= claim_n_id[scan_index[5:0]];
      walk_tag <= claim_tag[scan_index[5:0]];
    end
  end

  // COLLISION RESOLUTION
  always_ff @(posedge clk) begin
    if (rst || start_est) begin
      owner_one <= '0;
      owner_many <= '0;
    end else if (owners_valid && walk_live) begin
      owner_many <= owner_many | (owner_one & coverage);
      owner_one <= owner_one | coverage;
    end
  end

  // JOB WALK
  logic [PAIRS-1:0] job_pairs;
  logic [PAIRS-1:0] drop_pairs;
  logic [PAIRS-1:0] job_pick;
  logic [PAIRS-1:0] drop_pick;
  logic [PAIRS-1:0] job_pairs_next;
  logic [PAIRS-1:0] drop_pairs_next;
  logic [5:0]       job_pair_index;
  logic             drop_pick_port;
  logic [6:0]       walk_peer;
  logic             emit_job;
  logic             emit_drop;
  logic             hold_valid;
  logic             hold_free;
  logic             drop_free;
  logic             drop_valid_q;
  logic [N_LANES-1:0] job_valid_q;
  logic             claim_known;

  assign job_pick = lowest_pair(job_pairs);
  assign drop_pick = lowest_pair(drop_pairs);
  assign job_pair_index = pair_index(job_pick);
  assign drop_pick_port = |(drop_pick & {SUBCHANNELS{2'b10}});
  assign hold_free = !hold_valid || (job_valid_q != '0);
  assign drop_free = !drop_valid_q || drop_ready;
  assign emit_job = (gen_state == GEN_EMIT) && (job_pairs != '0) && hold_free;
  assign emit_drop = (gen_state == GEN_EMIT) && (drop_pairs != '0) && drop_free;
  assign job_pairs_next = emit_job ? (job_pairs & ~job_pick) : job_pairs;
  assign drop_pairs_next = emit_drop ? (drop_pairs & ~drop_pick) : drop_pairs;
  assign queue_pop = (gen_state == GEN_COVER) && (queue_count != '0);
  assign claim_known = head_found && walk_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_state <= GEN_IDLE;
      scan_index <= '0;
      owners_valid <= 1'b0;
      job_pairs <= '0;
      drop_pairs <= '0;
      walk_peer <= '0;
    end else if (start_est) begin
      gen_state <= GEN_OWNERS;
      scan_index <= '0;
      owners_valid <= 1'b0;
    end else begin
      case (gen_state)
        GEN_OWNERS: begin
          if (scan_index != claim_count) begin
            scan_index <= scan_index + 7'd1;
            owners_valid <= 1'b1;
          end else begin
            owners_valid <= 1'b0;
            if (!owners_valid) begin
              scan_index <= '0;
              gen_state <= (claim_count == '0) ? GEN_DONE : GEN_FETCH;
            end
          end
        end
        GEN_FETCH: begin
          gen_state <= GEN_COVER;
        end
        GEN_COVER: begin
          if (queue_pop) begin
            job_pairs <= claim_known ? (coverage & owner_one & ~owner_many) : '0;
            drop_pairs <= claim_known ? (coverage & owner_many) : '0;
            walk_peer <= head_peer;
            scan_index <= scan_index + 7'd1;
            gen_state <= GEN_EMIT;
          end
        end
        GEN_EMIT: begin
          job_pairs <= job_pairs_next;
          drop_pairs <= drop_pairs_next;
          if (job_pairs == '0 && drop_pairs == '0) begin
            gen_state <= (scan_index == claim_count) ? GEN_DONE : GEN_FETCH;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // JOB HOLD
  // The hold register is the job bus, so it is refilled only after its pulse.
  logic [6:0] job_count;
  logic [6:0] job_peer_q;
  logic [4:0] job_subch_q;
  logic       job_port_q;
  logic [15:0] job_n_id_q;
  logic [5:0] job_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (emit_job) begin
      hold_valid <= 1'b1;
    end else if (job_valid_q != '0) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_est) begin
      job_count <= '0;
    end else if (emit_job) begin
      job_count <= job_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_peer_q <= '0;
      job_subch_q <= '0;
      job_port_q <= 1'b0;
      job_n_id_q <= '0;
      job_seq_q <= '0;
    end else if (emit_job) begin
      job_peer_q <= walk_peer;
      job_subch_q <= job_pair_index[5:1];
      job_port_q <= job_pair_index[0];
      job_n_id_q <= walk_n_id;
      job_seq_q <= job_count[5:0];
    end
  end

  assign job_peer = job_peer_q;
  assign job_subch = job_subch_q;
  assign job_port = job_port_q;
  assign job_n_id = job_n_id_q;
  assign job_seq = job_seq_q;

  // DISPATCH
  // A lane stays reserved from its pulse until it reports busy, to cover its idle latency.
  logic [N_LANES-1:0] lane_reserved;
  logic [N_LANES-1:0] lane_free;
  logic [N_LANES-1:0] lane_pick;
  logic               dispatch;

  assign lane_free = lane_idle & ~lane_reserved;
  assign dispatch = hold_valid && (job_valid_q == '0) && (lane_free != '0);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N_LANES; i++) begin
      lane_pick[i] = lane_free[i] & !seen;
      seen = seen | lane_free[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q <= '0;
      lane_reserved <= '0;
    end else begin
      job_valid_q <= dispatch ? lane_pick : '0;
      lane_reserved <= (lane_reserved & lane_idle) | (dispatch ? lane_pick : '0);
    end
  end

  assign job_valid = job_valid_q;

  // DROPS
  logic [6:0] drop_peer_q;
  logic       drop_port_q;
  logic [6:0] drop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid_q <= 1'b0;
      drop_peer_q <= '0;
      drop_port_q <= 1'b0;
    end else if (emit_drop) begin
      drop_valid_q <= 1'b1;
      drop_peer_q <= walk_peer;
      drop_port_q <= drop_pick_port;
    end else if (drop_ready) begin
      drop_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_est) begin
      drop_count <= '0;
    end else if (emit_drop && drop_count != 7'h7F) begin
      drop_count <= drop_count + 7'd1;
    end
  end

  assign drop_valid = drop_valid_q;
  assign drop_peer = drop_peer_q;
  assign drop_port = drop_port_q;

  // ESTIMATION END
  logic       estimation_quiet;
  logic [1:0] quiet_count;
  logic       drain_done;

  assign estimation_quiet = (gen_state == GEN_DONE) && !hold_valid && (job_valid_q == '0)
                            && !drop_valid_q && (&lane_idle) && (lane_reserved == '0);
  assign buffer_release = (start_slot && slot_skip)
                          || ((slot_state == SLOT_EST) && (gen_state == GEN_DONE)
                              && !hold_valid && !buffer_released);
  assign drain_done = (slot_state == SLOT_DRAIN) && state_idle && (quiet_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || start_slot) begin
      buffer_released <= 1'b0;
    end else if (buffer_release) begin
      buffer_released <= 1'b1;
    end
  end

  // Updates reach state_idle a cycle or two after a lane reports idle, so it is
  // trusted only after several quiet cycles.
  always_ff @(posedge clk) begin
    if (rst || slot_state != SLOT_DRAIN || !state_idle) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // ACTIVE PEERS
  logic [127:0] active_q;
  logic [7:0]   active_count;
  logic         link_insert_q;
  logic [6:0]   link_peer_q;
  logic         link_ok;
  logic [7:0]   link_decision_place;
  logic         link_set_active;
  logic         link_clear_active;
  logic [6:0]   link_active_peer;
  logic         link_finish;
  logic         link_fail_now;

  assign link_ok = link_insert_q ? (result_found || result_free) : result_found;
  assign link_decision_place = (result_found || !link_insert_q) ? result_place : result_free_place;
  assign table_write = (slot_state == SLOT_LINK_READ) && result_valid && link_ok;
  assign table_write_place = link_decision_place;
  assign table_write_entry = link_insert_q ? {1'b1, key_issue, link_peer_q} : '0;
  assign link_set_active = (slot_state == SLOT_LINK_CLEAR) && clear_done;
  assign link_clear_active = (slot_state == SLOT_LINK_READ) && result_valid && link_ok && !link_insert_q;
  assign link_active_peer = link_set_active ? link_peer_q : result_peer;
  assign link_fail_now = (slot_state == SLOT_LINK_READ) && result_valid && !link_ok;
  assign link_finish = link_set_active || link_clear_active || link_fail_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= '0;
      active_count <= '0;
    end else if (link_set_active) begin
      active_q[link_active_peer] <= 1'b1;
      if (!active_q[link_active_peer]) begin
        active_count <= active_count + 8'd1;
      end
    end else if (link_clear_active) begin
      active_q[link_active_peer] <= 1'b0;
      if (active_q[link_active_peer]) begin
        active_count <= active_count - 8'd1;
      end
    end
  end

  assign sinr_active = active_q;

  // LINK OPERATIONS
  logic       link_failed_q;
  logic [7:0] link_place_q;
  logic       clear_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_insert_q <= 1'b0;
      link_peer_q <= '0;
    end else if (start_link) begin
      link_insert_q <= link_insert;
      link_peer_q <= link_peer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ack_q <= 1'b0;
      link_failed_q <= 1'b0;
      link_place_q <= '0;
    end else if (link_finish) begin
      link_ack_q <= 1'b1;
      link_failed_q <= link_fail_now;
      link_place_q <= link_fail_now ? 8'd0 : link_decision_place;
    end else if (!link_req) begin
      link_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= table_write && link_insert_q;
    end
  end

  assign link_ack = link_ack_q;
  assign link_failed = link_failed_q;
  assign link_place = link_place_q;
  assign clear_valid = clear_valid_q;
  assign clear_peer = link_peer_q;

  // SLOT CONTROL
  logic        est_phase_q;
  logic        sinr_phase_q;
  logic        sinr_start_q;
  logic        re_release_q;
  logic        seq_reset_q;
  logic        summary_valid_q;
  logic [63:0] summary_q;
  logic        slot_busy_q;
  logic        slot_done;

  assign slot_done = (slot_state == SLOT_SUMMARY) && summary_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= SLOT_SWEEP;
    end else begin
      case (slot_state)
        SLOT_SWEEP: begin
          if (core_ready_q) begin
            slot_state <= SLOT_IDLE;
          end
        end
        SLOT_IDLE: begin
          if (start_link) begin
            slot_state <= SLOT_LINK_READ;
          end else if (start_slot) begin
            slot_state <= slot_skip ? SLOT_SUMMARY : SLOT_EST;
          end
        end
        SLOT_LINK_READ: begin
          if (result_valid) begin
            slot_state <= (link_ok && link_insert_q) ? SLOT_LINK_CLEAR : SLOT_IDLE;
          end
        end
        SLOT_LINK_CLEAR: begin
          if (clear_done) begin
            slot_state <= SLOT_IDLE;
          end
        end
        SLOT_EST: begin
          if (estimation_quiet) begin
            slot_state <= SLOT_DRAIN;
          end
        end
        SLOT_DRAIN: begin
          if (drain_done) begin
            slot_state <= SLOT_SINR_START;
          end
        end
        SLOT_SINR_START: begin
          slot_state <= SLOT_SINR;
        end
        SLOT_SINR: begin
          if (sinr_done) begin
            slot_state <= SLOT_SUMMARY;
          end
        end
        SLOT_SUMMARY: begin
          if (summary_ready) begin
            slot_state <= SLOT_IDLE;
          end
        end
        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_phase_q <= 1'b0;
      sinr_phase_q <= 1'b0;
      sinr_start_q <= 1'b0;
      re_release_q <= 1'b0;
      seq_reset_q <= 1'b0;
      summary_valid_q <= 1'b0;
      slot_busy_q <= 1'b0;
    end else begin
      seq_reset_q <= start_est;
      re_release_q <= (start_slot && slot_skip) || ((slot_state == SLOT_EST) && estimation_quiet);
      sinr_start_q <= (slot_state == SLOT_SINR_START);
      if (start_est) begin
        est_phase_q <= 1'b1;
      end else if (drain_done) begin
        est_phase_q <= 1'b0;
      end
      if (drain_done) begin
        sinr_phase_q <= 1'b1;
      end else if ((slot_state == SLOT_SINR) && sinr_done) begin
        sinr_phase_q <= 1'b0;
      end
      if ((start_slot && slot_skip) || ((slot_state == SLOT_SINR) && sinr_done)) begin
        summary_valid_q <= 1'b1;
      end else if (slot_done) begin
        summary_valid_q <= 1'b0;
      end
      if (start_slot) begin
        slot_busy_q <= 1'b1;
      end else if (slot_done) begin
        slot_busy_q <= 1'b0;
      end
    end
  end

  assign est_phase = est_phase_q;
  assign sinr_phase = sinr_phase_q;
  assign sinr_start = sinr_start_q;
  assign re_release = re_release_q;
  assign seq_reset = seq_reset_q;
  assign summary_valid = summary_valid_q;
  assign slot_busy = slot_busy_q;

  // SUMMARY
  always_ff @(posedge clk) begin
    if (rst) begin
      summary_q <= '0;
    end else if (start_slot) begin
      summary_q[6:0] <= claim_count;
      summary_q[7] <= slot_skip;
      summary_q[14:8] <= '0;
      summary_q[15] <= claim_overflow;
      summary_q[22:16] <= '0;
      summary_q[23] <= re_framing_pending;
      summary_q[31:24] <= slot_skip ? 8'd0 : active_count;
      summary_q[34:32] <= marker_tag;
      summary_q[41:35] <= marker_slot;
      summary_q[48:42] <= stale_count;
      summary_q[59:49] <= '0;
      summary_q[63:60] <= 4'hF;
    end else if (drain_done) begin
      summary_q[14:8] <= job_count;
      summary_q[22:16] <= drop_count;
    end
  end

  assign summary_data = summary_q;
  assign sinr_slot_tag = summary_q[34:32];
  assign job_slot_num = summary_q[41:35];

  // COUNTERS AND EVENTS
  logic [15:0] slots_processed_q;
  logic [15:0] slots_skipped_q;
  logic [3:0]  event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_processed_q <= '0;
      slots_skipped_q <= '0;
    end else if (slot_done) begin
      if (summary_q[7]) begin
        slots_skipped_q <= slots_skipped_q + 16'd1;
      end else begin
        slots_processed_q <= slots_processed_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q[0] <= event_q[0] ^ (link_fail_now && link_insert_q);
      event_q[1] <= event_q[1] ^ (re_slot_done && re_framing_err);
      event_q[2] <= event_q[2] ^ (overflow_now && !claim_overflow);
      event_q[3] <= event_q[3] ^ (marker_now && (stale_now != '0));
    end
  end

  assign slots_processed = slots_processed_q;
  assign slots_skipped = slots_skipped_q;
  assign event_toggle = event_q;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (job_valid_q & (job_valid_q - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (job_valid_q & ~lane_idle) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (job_valid_q == '0) || hold_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (job_valid_q == '0 && !drop_valid_q) || est_phase_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(est_phase_q && sinr_phase_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_pop && queue_count == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push && !queue_pop && queue_count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) lookup_reserved <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(table_write && issue_busy));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read1_valid && link_mode && slot_busy_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(start_link && (est_phase_q || sinr_phase_q)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sci_take_q && list_closed));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(drop_valid_q && !drop_ready)
                   || (drop_valid_q && drop_peer_q == $past(drop_peer_q) && drop_port_q == $past(drop_port_q)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(summary_valid_q && !summary_ready) || summary_valid_q);

endmodule
