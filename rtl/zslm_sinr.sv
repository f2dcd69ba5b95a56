// Effective SINR and BLER of every active peer under the 16 MCS hypotheses.
module zslm_sinr (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          sinr_start,
  input  logic [4:0]    sinr_n_subch,
  input  logic [127:0]  sinr_active,
  input  logic [2:0]    sinr_slot_tag,
  output logic          sinr_rd_valid,
  output logic [3:0]    sinr_rd_bank,
  output logic [7:0]    sinr_rd_addr,
  input  logic [63:0]   sinr_rd_data,
  output logic          sinr_ps_rd_valid,
  output logic [7:0]    sinr_ps_rd_addr,
  input  logic [127:0]  sinr_ps_rd_data,
  output logic          sinr_done,
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [6:0]    rec_peer,
  output logic [4:0]    rec_nvalid,
  output logic [2:0]    rec_tag,
  output logic [255:0]  rec_bler,
  output logic [63:0]   rec_corr0,
  output logic [63:0]   rec_corr1,
  output logic [63:0]   rec_counts
);

  `include "zslm_tables.svh"

  localparam int TAG_STAGES = 8;    // read request in stage 0, pass sums at the end of stage 7
  localparam int TAIL_STAGES = 6;   // tail registers 1 to 6

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    TAKE,
    RUN
  } phase_t;

  // SEQUENCER
  phase_t               phase;
  logic                 running;
  logic [6:0]           peer;
  logic [1:0]           pass;
  logic [4:0]           subch;
  logic [4:0]           last_subch;
  logic [2:0]           slot_tag;
  logic                 at_last_subch;
  logic                 issue;
  logic                 final_issue;   // last word of pass 3
  logic                 take;
  logic                 last_held;
  logic [2:0]           last_gap;      // cycles since the last word of a pass was issued, up to 4
  logic                 record_open;
  logic [6:0]           record_peer;
  logic                 gate_enable;
  logic                 gated_clk;

  // PEER SEARCH
  logic [127:0]         remaining;
  logic [6:0]           next_peer;
  logic                 next_valid;
  logic [6:0]           lowest_index;

  // WORD TAGS
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_first;
  logic [TAG_STAGES-1:0] tag_last;
  logic [TAG_STAGES-1:0][1:0] tag_pass;
  logic [7:5]           word_counts;

  // WORD DATAPATH
  logic [15:0]          word_signal;
  logic [15:0]          word_noise;
  logic                 word_valid;
  logic [30:0]          unused_word;   // zero field
  logic signed [16:0]   snr_diff;
  logic signed [12:0]   snr;
  logic [3:0][7:0]      exp_index;
  logic [3:0][15:0]     term;
  logic [3:0][20:0]     acc;
  logic [3:0][20:0]     acc_sum;
  logic [4:0]           count;
  logic [4:0]           count_sum;
  logic                 pass_end;

  // SHARED TAIL
  logic [3:0][20:0]     tail_acc;      // lane 0 in front, shifted down a lane a cycle
  logic [16:0]          tail_reciprocal;
  logic                 tail_empty;
  logic [1:0]           tail_pass;
  logic                 tail_run;
  logic [1:0]           tail_lane;
  logic [4:0]           record_count;
  logic [TAIL_STAGES:1]        op_valid;
  logic [TAIL_STAGES:1][1:0]   op_lane;
  logic [TAIL_STAGES:1][1:0]   op_pass;
  logic [TAIL_STAGES:1]        op_empty;
  logic [16:0][37:0]    level_0;
  logic [11:0][37:0]    level_1;
  logic [7:0][37:0]     level_2;
  logic [5:0][37:0]     level_3;
  logic [3:0][37:0]     level_4;
  logic [2:0][37:0]     level_5;
  logic [37:0]          product_sum;
  logic [37:0]          product_carry;
  logic [5:0][37:0]     level_3_held;
  logic [37:0]          product_sum_held;
  logic [37:0]          product_carry_held;
  logic [21:0]          product_high;  // product bits 37 to 16
  logic [21:0]          quotient;
  logic [15:0]          average;
  logic [7:0]           log_average;
  logic [7:0]           log_average_held;
  logic [8:0]           margin;
  logic [7:0]           log_margin;
  logic [7:0]           log_margin_held;
  logic [5:0]           bler_index;
  logic [15:0]          bler;
  logic                 record_last;
  logic [191:0]         record_head;   // passes 0 to 2

  // PEER-STATE READS
  logic [4:0]           peer_read_stage;
  logic [31:0]          unused_peer_word;   // counter word bits 63:32

  function automatic logic [3:0] mcs(input logic [1:0] pass_index, input logic [1:0] lane);
    return {pass_index, lane};
  endfunction

  // Index into the exponential table, clamp(snr - LB + 128, 0, 255).
  function automatic logic [7:0] exp_position(input logic signed [12:0] value, input logic [3:0] mcs_index);
    logic signed [13:0] shifted;
    shifted = 14'(value) + 14'sd128 - 14'(eesm_beta_table(mcs_index));
    if (shifted < 0) begin
      return 8'd0;
    end else if (shifted > 14'sd255) begin
      return 8'd255;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [75:0] carry_save(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Index into the BLER table, clamp(L(u) + LB - 72 - C50, -32, 31) + 32.
  function automatic logic [5:0] bler_position(input logic [7:0] log_value, input logic [3:0] mcs_index);
    logic signed [9:0] shifted;
    shifted = $signed({2'b00, log_value}) + 10'(eesm_beta_table(mcs_index)) - 10'sd40 - 10'(bler_midpoint_table(mcs_index));
    if (shifted < 0) begin
      return 6'd0;
    end else if (shifted > 10'sd63) begin
      return 6'd63;
    end
    return shifted[5:0];
  endfunction

  // CLOCK GATE
  assign gate_enable = phase != IDLE || sinr_start;

  zslm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCER
  assign at_last_subch = subch == last_subch;
  // The last words of two passes are issued at least 4 cycles apart, because the shared tail
  // takes 4 cycles for the sums of a pass.
  assign last_held = at_last_subch && (last_gap != 3'd4 || (pass == 2'd3 && record_open));
  assign issue = phase == RUN && running && !last_held;
  assign final_issue = issue && at_last_subch && pass == 2'd3;
  assign take = phase == TAKE || final_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      running <= 1'b0;
      sinr_done <= 1'b0;
    end else begin
      sinr_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (sinr_start) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= TAKE;
        end
        TAKE: begin
          phase <= RUN;
          running <= next_valid;
        end
        default: begin
          if (take && !next_valid) begin
            running <= 1'b0;
          end
          if (!running && !record_open) begin
            phase <= IDLE;
            sinr_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && sinr_start) begin
      last_subch <= sinr_n_subch - 5'd1;
      slot_tag <= sinr_slot_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peer <= '0;
      pass <= '0;
      subch <= '0;
    end else if (take) begin
      peer <= next_peer;
      pass <= '0;
      subch <= '0;
    end else if (issue) begin
      if (at_last_subch) begin
        pass <= pass + 2'd1;
        subch <= '0;
      end else begin
        subch <= subch + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sinr_rd_valid <= 1'b0;
      sinr_rd_bank <= '0;
      sinr_rd_addr <= '0;
    end else begin
      sinr_rd_valid <= issue;
      sinr_rd_bank <= subch[3:0];
      sinr_rd_addr <= {peer, subch[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_gap <= 3'd4;
    end else if (issue && at_last_subch) begin
      last_gap <= 3'd1;
    end else if (last_gap != 3'd4) begin
      last_gap <= last_gap + 3'd1;
    end
  end

  // The last word of pass 3 waits until the previous record has been taken, because the
  // pipeline behind the read cannot stall and the record it completes needs the output.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_open <= 1'b0;
    end else if (final_issue) begin
      record_open <= 1'b1;
    end else if (rec_valid && rec_ready) begin
      record_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_issue) begin
      record_peer <= peer;
    end
  end

  // PEER-STATE READS
  // The words of ports 0 and 1 are read in the two cycles after the last word of pass 3.
  // The previous record has been taken by then, so the data go straight to the record.
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_read_stage <= '0;
    end else begin
      peer_read_stage <= {peer_read_stage[3:0], final_issue};
    end
  end

  assign sinr_ps_rd_valid = |peer_read_stage[1:0];
  assign sinr_ps_rd_addr = {record_peer, peer_read_stage[1]};
  assign unused_peer_word = sinr_ps_rd_data[127:96];

  always_ff @(posedge gated_clk) begin
    if (peer_read_stage[3]) begin
      rec_corr0 <= sinr_ps_rd_data[63:0];
      rec_counts[31:0] <= sinr_ps_rd_data[95:64];
    end
    if (peer_read_stage[4]) begin
      rec_corr1 <= sinr_ps_rd_data[63:0];
      rec_counts[63:32] <= sinr_ps_rd_data[95:64];
    end
  end

  // PEER SEARCH
  always_comb begin
    logic [127:0] below;
    logic [127:0] lowest;
    below = remaining;
    for (int step = 1; step < 128; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = below & ~(below << 1);
    lowest_index = '0;
    for (int position = 0; position < 128; position++) begin
      lowest_index = lowest_index | ({7{lowest[position]}} & 7'(position));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == IDLE) begin
      remaining <= sinr_active;
    end else if (take) begin
      remaining[next_peer] <= 1'b0;
    end
    next_peer <= lowest_index;
    next_valid <= |remaining;
  end

  // WORD TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[TAG_STAGES-2:0], subch == 5'd0};
    tag_last <= {tag_last[TAG_STAGES-2:0], at_last_subch};
    tag_pass <= {tag_pass[TAG_STAGES-2:0], pass};
  end

  assign unused_word = sinr_rd_data[62:32];

  // STAGE 3, CAPTURE
  always_ff @(posedge gated_clk) begin
    word_signal <= sinr_rd_data[15:0];
    word_noise <= sinr_rd_data[31:16];
    word_valid <= sinr_rd_data[63];
  end

  // STAGE 4, SNR
  always_ff @(posedge gated_clk) begin
    snr_diff <= $signed({1'b0, word_signal}) - $signed({1'b0, word_noise});
    word_counts[5] <= tag_valid[4] && word_valid;
  end

  assign snr = 13'(snr_diff >>> 4);

  // STAGE 5, EXPONENT INDEX
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      exp_index[lane] <= exp_position(snr, mcs(tag_pass[5], 2'(lane)));
    end
    word_counts[6] <= word_counts[5];
  end

  // STAGE 6, EXPONENTIAL TERM
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      term[lane] <= exp_table(exp_index[lane]);
    end
    word_counts[7] <= word_counts[6];
  end

  // STAGE 7, ACCUMULATION
  // A cycle without a word adds nothing, so a held read leaves the sums as they are.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      acc_sum[lane] = ((tag_valid[7] && tag_first[7]) ? 21'd0 : acc[lane]) + (word_counts[7] ? 21'(term[lane]) : 21'd0);
    end
    count_sum = ((tag_valid[7] && tag_first[7]) ? 5'd0 : count) + (word_counts[7] ? 5'd1 : 5'd0);
  end

  assign pass_end = tag_valid[7] && tag_last[7];

  always_ff @(posedge gated_clk) begin
    acc <= acc_sum;
    count <= count_sum;
  end

  // The four sums of a pass wait here while the shared tail takes them one a cycle.
  always_ff @(posedge gated_clk) begin
    if (pass_end) begin
      tail_acc <= acc_sum;
      tail_reciprocal <= reciprocal_table(count_sum);
      tail_empty <= count_sum == 5'd0;
      tail_pass <= tag_pass[7];
    end else begin
      tail_acc <= tail_acc >> 21;
    end
    if (pass_end && tag_pass[7] == 2'd3) begin
      record_count <= count_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_run <= 1'b0;
      tail_lane <= '0;
    end else if (pass_end) begin
      tail_run <= 1'b1;
      tail_lane <= '0;
    end else if (tail_run) begin
      tail_lane <= tail_lane + 2'd1;
      tail_run <= tail_lane != 2'd3;
    end
  end

  // TAIL TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= '0;
    end else begin
      op_valid <= {op_valid[TAIL_STAGES-1:1], tail_run};
    end
  end

  always_ff @(posedge clk) begin
    op_lane <= {op_lane[TAIL_STAGES-1:1], tail_lane};
    op_pass <= {op_pass[TAIL_STAGES-1:1], tail_pass};
    op_empty <= {op_empty[TAIL_STAGES-1:1], tail_empty};
  end

  // TAIL 1, PARTIAL PRODUCT TREE
  // Full adders reduce the 17 partial products to two rows over two stages, three levels
  // each, so that no carry chain runs before the final add.
  always_comb begin
    for (int row = 0; row < 17; row++) begin
      level_0[row] = 38'(tail_acc[0] & {21{tail_reciprocal[row]}}) << row;
    end
    for (int group = 0; group < 5; group++) begin
      {level_1[2*group+1], level_1[2*group]} = carry_save(level_0[3*group], level_0[3*group+1], level_0[3*group+2]);
    end
    level_1[10] = level_0[15];
    level_1[11] = level_0[16];
    for (int group = 0; group < 4; group++) begin
      {level_2[2*group+1], level_2[2*group]} = carry_save(level_1[3*group], level_1[3*group+1], level_1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_3[2*group+1], level_3[2*group]} = carry_save(level_2[3*group], level_2[3*group+1], level_2[3*group+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
  end

  always_ff @(posedge gated_clk) begin
    level_3_held <= level_3;
  end

  // TAIL 2, PRODUCT IN CARRY-SAVE FORM
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      {level_4[2*group+1], level_4[2*group]} = carry_save(level_3_held[3*group], level_3_held[3*group+1], level_3_held[3*group+2]);
    end
    {level_5[1], level_5[0]} = carry_save(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    {product_carry, product_sum} = carry_save(level_5[0], level_5[1], level_5[2]);
  end

  always_ff @(posedge gated_clk) begin
    product_sum_held <= product_sum;
    product_carry_held <= product_carry;
  end

  // TAIL 3, PRODUCT
  assign product_high = 22'((product_sum_held + product_carry_held) >> 16);

  always_ff @(posedge gated_clk) begin
    quotient <= product_high;
  end

  // TAIL 4, LOG OF THE AVERAGE
  always_comb begin
    if (|quotient[21:16]) begin
      average = 16'hFFFF;
    end else if (quotient[15:0] == 16'd0) begin
      average = 16'd1;
    end else begin
      average = quotient[15:0];
    end
  end

  zslm_log2 #(
    .WIDTH (16)
  ) u_log_average (
    .value (average),
    .log   (log_average)
  );

  always_ff @(posedge gated_clk) begin
    log_average_held <= log_average;
  end

  // TAIL 5, LOG OF THE EESM MARGIN
  assign margin = 9'd256 - 9'(log_average_held);

  zslm_log2 #(
    .WIDTH (9)
  ) u_log_margin (
    .value (margin),
    .log   (log_margin)
  );

  always_ff @(posedge gated_clk) begin
    log_margin_held <= log_margin;
  end

  // TAIL 6, BLER INDEX
  always_ff @(posedge gated_clk) begin
    bler_index <= bler_position(log_margin_held, mcs(op_pass[5], op_lane[5]));
  end

  // TAIL 7, RECORD
  assign bler = op_empty[TAIL_STAGES] ? 16'hFFFF : bler_table(bler_index);
  assign record_last = op_valid[TAIL_STAGES] && op_pass[TAIL_STAGES] == 2'd3 && op_lane[TAIL_STAGES] == 2'd3;

  // Each value goes to its own 16-bit place, chosen by comparison with a constant.
  always_ff @(posedge gated_clk) begin
    for (int place = 0; place < 12; place++) begin
      if (op_valid[TAIL_STAGES] && {op_pass[TAIL_STAGES], op_lane[TAIL_STAGES]} == 4'(place)) begin
        record_head[place * 16 +: 16] <= bler;
      end
    end
    for (int place = 12; place < 16; place++) begin
      if (op_valid[TAIL_STAGES] && {op_pass[TAIL_STAGES], op_lane[TAIL_STAGES]} == 4'(place)) begin
        rec_bler[place * 16 +: 16] <= bler;
      end
    end
    if (record_last) begin
      rec_bler[191:0] <= record_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_peer <= '0;
      rec_nvalid <= '0;
      rec_tag <= '0;
    end else if (record_last) begin
      rec_valid <= 1'b1;
      rec_peer <= record_peer;
      rec_nvalid <= record_count;
      rec_tag <= slot_tag;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

endmodule
