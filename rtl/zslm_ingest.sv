// RE stream intake: beat counting, bank write addressing and framing checks.
module zslm_ingest (
    input  logic         clk,
    input  logic         rst,
    input  logic [127:0] s_re_tdata,
    input  logic         s_re_tvalid,
    input  logic         s_re_tlast,
    input  logic         s_re_tuser,
    input  logic         accept_enable,
    input  logic         re_release,
    input  logic [4:0]   cfg_n_subch,
    output logic         s_re_tready,
    output logic         wr_valid,
    output logic [3:0]   wr_bank,
    output logic [7:0]   wr_addr,
    output logic [127:0] wr_data,
    output logic         re_slot_done,
    output logic         re_framing_err
);

  logic       tready_q;
  logic       self_hold;
  logic       self_hold_next;
  logic       beat_accept;
  logic       slot_first;
  logic [8:0] block_length;
  logic [2:0] block_index;
  logic [8:0] quad_index;
  logic       beyond_slot;
  logic       block_end;
  logic       slot_end;
  logic       framing_pending;
  logic [2:0] beat_block;
  logic [8:0] beat_quad;
  logic       beat_beyond;
  logic       beat_slot_end;
  logic       user_error;
  logic       last_error;

  assign beat_accept = s_re_tvalid && tready_q;
  assign s_re_tready = tready_q;

  // FLOW CONTROL
  // tready comes straight from a flop for the port budget, so the hold is predicted here.
  always_comb begin
    self_hold_next = self_hold;
    if (re_release) begin
      self_hold_next = 1'b0;
    end else if (beat_accept && s_re_tlast) begin
      self_hold_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      self_hold <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      self_hold <= self_hold_next;
      tready_q <= accept_enable && !self_hold_next;
    end
  end

  // BLOCK LENGTH
  // 15 beats a subchannel, taken while the slot's first beat is awaited.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_length <= 9'd405;
    end else if (slot_first) begin
      block_length <= {cfg_n_subch, 4'b0000} - {4'b0000, cfg_n_subch};
    end
  end

  // BEAT POSITION
  // A beat with tuser is beat 0 of a new slot. The next position is formed from the
  // counters alone and from the restart values, so tuser only selects between them.
  assign beat_block = s_re_tuser ? 3'd0 : block_index;
  assign beat_quad = s_re_tuser ? 9'd0 : quad_index;
  assign beat_beyond = s_re_tuser ? 1'b0 : beyond_slot;
  assign beat_slot_end = s_re_tuser ? 1'b0 : slot_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_first <= 1'b1;
      block_index <= '0;
      quad_index <= '0;
      beyond_slot <= 1'b0;
      block_end <= 1'b0;
      slot_end <= 1'b0;
    end else if (beat_accept) begin
      slot_first <= s_re_tlast;
      if (s_re_tlast) begin
        block_index <= '0;
        quad_index <= '0;
        beyond_slot <= 1'b0;
        block_end <= 1'b0;
        slot_end <= 1'b0;
      end else if (s_re_tuser) begin
        block_index <= '0;
        quad_index <= 9'd1;
        beyond_slot <= 1'b0;
        block_end <= 1'b0;
        slot_end <= 1'b0;
      end else if (beyond_slot) begin
        block_end <= 1'b0;
        slot_end <= 1'b0;
      end else if (block_end) begin
        block_index <= block_index + 3'd1;
        quad_index <= '0;
        beyond_slot <= (block_index == 3'd7);
        block_end <= 1'b0;
        slot_end <= 1'b0;
      end else begin
        quad_index <= quad_index + 9'd1;
        block_end <= (quad_index + 9'd2 == block_length);
        slot_end <= (quad_index + 9'd2 == block_length) && (block_index == 3'd7);
      end
    end
  end

  // FRAMING
  assign user_error = s_re_tuser && !slot_first;
  assign last_error = !beat_slot_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_pending <= 1'b0;
    end else if (beat_accept) begin
      framing_pending <= !s_re_tlast && (framing_pending || user_error);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_slot_done <= 1'b0;
      re_framing_err <= 1'b0;
    end else begin
      re_slot_done <= beat_accept && s_re_tlast;
      re_framing_err <= beat_accept && s_re_tlast && (framing_pending || user_error || last_error);
    end
  end

  // BANK WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= beat_accept && !beat_beyond;
    end
  end

  // Data and address load every cycle, because wr_valid alone qualifies them.
  always_ff @(posedge clk) begin
    wr_bank <= {beat_block, beat_quad[8]};
    wr_addr <= beat_quad[7:0];
    wr_data <= s_re_tdata;
  end

endmodule
