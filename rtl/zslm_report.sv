// Report stream: eight beats for each record, then the slot's summary beat.
module zslm_report (
    input  logic         clk,
    input  logic         rst,
    input  logic         rec_valid,
    input  logic [6:0]   rec_peer,
    input  logic [4:0]   rec_nvalid,
    input  logic [2:0]   rec_tag,
    input  logic [255:0] rec_bler,
    input  logic [63:0]  rec_corr0,
    input  logic [63:0]  rec_corr1,
    input  logic [63:0]  rec_counts,
    input  logic         summary_valid,
    input  logic [63:0]  summary_data,
    input  logic         m_rpt_tready,
    output logic         rec_ready,
    output logic         summary_ready,
    output logic [63:0]  m_rpt_tdata,
    output logic         m_rpt_tvalid,
    output logic         m_rpt_tlast
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_RECORD,
    SEND_RELEASE
  } send_state_t;

  send_state_t send_state;
  logic [2:0]  beat_index;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        beat_take;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        out_load;
  logic        load;
  logic        load_header;
  logic        load_body;
  logic        load_summary;
  logic        last_body;
  logic [63:0] header_beat;
  logic [63:0] body_beat;

  // The beat register takes a new beat when it is empty or its beat moves on now.
  assign load = !beat_valid || beat_take;
  assign load_header = load && (send_state == SEND_IDLE) && rec_valid;
  assign load_summary = load && (send_state == SEND_IDLE) && !rec_valid && summary_valid;
  assign load_body = load && (send_state == SEND_RECORD);
  assign last_body = load_body && (beat_index == 3'd6);

  assign header_beat = {4'h1, 44'd0, rec_tag, rec_nvalid, 1'b0, rec_peer};

  // RECORD BODY
  always_comb begin
    case (beat_index)
      3'd0: body_beat = rec_bler[63:0];
      3'd1: body_beat = rec_bler[127:64];
      3'd2: body_beat = rec_bler[191:128];
      3'd3: body_beat = rec_bler[255:192];
      3'd4: body_beat = rec_corr0;
      3'd5: body_beat = rec_corr1;
      default: body_beat = rec_counts;
    endcase
  end

  // SEQUENCE
  // The record and summary inputs are read in place and released with a one-cycle
  // ready pulse, during which the same request is still seen and must be ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_state <= SEND_IDLE;
      beat_index <= '0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (load_header) begin
            send_state <= SEND_RECORD;
            beat_index <= '0;
          end else if (load_summary) begin
            send_state <= SEND_RELEASE;
          end
        end
        SEND_RECORD: begin
          if (load_body) begin
            beat_index <= beat_index + 3'd1;
            if (last_body) begin
              send_state <= SEND_RELEASE;
            end
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_ready <= 1'b0;
      summary_ready <= 1'b0;
    end else begin
      rec_ready <= last_body;
      summary_ready <= load_summary;
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else if (load) begin
      beat_valid <= load_header || load_body || load_summary;
      beat_last <= load_summary;
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      beat_data <= header_beat;
    end else if (load_body) begin
      beat_data <= body_beat;
    end else if (load_summary) begin
      beat_data <= summary_data;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // m_rpt_tready arrives late in the cycle, so it only enables these two registers.
  // A beat is taken from the beat register whenever the skid register is empty.
  assign beat_take = beat_valid && !skid_valid;
  assign out_load = !m_rpt_tvalid || m_rpt_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_rpt_tvalid <= 1'b0;
      m_rpt_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (out_load) begin
      m_rpt_tvalid <= skid_valid || beat_take;
      m_rpt_tlast <= skid_valid ? skid_last : beat_last;
      skid_valid <= 1'b0;
    end else if (beat_take) begin
      skid_valid <= 1'b1;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_rpt_tdata <= skid_valid ? skid_data : beat_data;
    end else if (beat_take) begin
      skid_data <= beat_data;
    end
  end

endmodule
