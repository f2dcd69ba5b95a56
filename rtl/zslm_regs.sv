// AXI4-Lite register slave on the divided clock.
module zslm_regs (
  input  logic        clk_div2,
  input  logic        regs_rst,
  input  logic        core_rst,
  input  logic        transfer_hold,   // a domain is in reset, or will be within two clk cycles
  input  logic        core_ready,
  input  logic        slot_busy,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  s_axil_awaddr,   // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axil_wdata,    // no field above bit 23
  input  logic [3:0]  s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  s_axil_araddr,   // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        link_ack,
  input  logic        link_failed,
  input  logic [7:0]  link_place,
  input  logic [3:0]  event_toggle,
  input  logic [15:0] slots_processed,
  input  logic [15:0] slots_skipped,

  output logic [4:0]  cfg_n_subch,
  output logic [2:0]  cfg_k_cs,
  output logic [2:0]  cfg_k_ps,
  output logic        link_req,
  output logic        link_insert,
  output logic [6:0]  link_peer,
  output logic [7:0]  link_src,
  output logic [15:0] link_dst
);

  localparam logic [5:0]  WORD_ID       = 6'h00;
  localparam logic [5:0]  WORD_CONFIG   = 6'h01;
  localparam logic [5:0]  WORD_STATUS   = 6'h02;
  localparam logic [5:0]  WORD_LINK_ID  = 6'h03;
  localparam logic [5:0]  WORD_LINK_CMD = 6'h04;
  localparam logic [5:0]  WORD_SLOTS    = 6'h05;

  localparam logic [31:0] BLOCK_ID      = 32'h5A53_4C01;
  localparam logic [4:0]  MAX_SUBCH     = 5'd27;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  // REGISTERS
  logic [4:0] config_n_subch;
  logic [2:0] config_k_cs;
  logic [2:0] config_k_ps;
  logic [4:0] status_sticky;   // link_abandoned, sci_stale, sci_overflow, re_framing, insert_refused
  logic       link_done;
  logic       link_fail;
  logic [7:0] link_result_place;
  logic       link_wait;       // LINK_CMD accepted, response not yet given
  logic [3:0] event_seen;
  logic       write_ready;
  logic       read_ready;

  // HANDSHAKES
  // Readies rise only a cycle after both valids are seen, so address and data are always taken
  // together and no port combines a valid into a ready.
  logic       write_accept;
  logic       read_accept;
  logic [5:0] write_word;

  assign write_accept = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign read_accept  = read_ready && s_axil_arvalid;
  assign write_word   = s_axil_awaddr[7:2];

  always_ff @(posedge clk_div2) begin
    if (regs_rst) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid && !link_wait
                     && !transfer_hold && core_ready;
      read_ready  <= !read_ready && s_axil_arvalid && !s_axil_rvalid && !transfer_hold && core_ready;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;

  // CONFIGURATION AND LINK OPERANDS
  logic config_write;
  logic link_id_write;
  logic link_cmd_write;

  assign config_write   = write_accept && write_word == WORD_CONFIG;
  assign link_id_write  = write_accept && write_word == WORD_LINK_ID;
  assign link_cmd_write = write_accept && write_word == WORD_LINK_CMD;

  always_ff @(posedge clk_div2) begin
    if (regs_rst) begin
      config_n_subch <= MAX_SUBCH;
      config_k_cs    <= 3'd3;
      config_k_ps    <= 3'd3;
      link_src       <= 8'd0;
      link_dst       <= 16'd0;
      link_peer      <= 7'd0;
      link_insert    <= 1'b0;
    end else begin
      if (config_write && s_axil_wstrb[0])
        config_n_subch <= s_axil_wdata[4:0];
      if (config_write && s_axil_wstrb[1]) begin
        config_k_cs <= s_axil_wdata[10:8];
        config_k_ps <= s_axil_wdata[14:12];
      end
      if (link_id_write && s_axil_wstrb[0])
        link_src <= s_axil_wdata[7:0];
      if (link_id_write && s_axil_wstrb[1])
        link_dst[7:0] <= s_axil_wdata[15:8];
      if (link_id_write && s_axil_wstrb[2])
        link_dst[15:8] <= s_axil_wdata[23:16];
      if (link_cmd_write && s_axil_wstrb[0])
        link_peer <= s_axil_wdata[6:0];
      if (link_cmd_write && s_axil_wstrb[1])
        link_insert <= s_axil_wdata[8];
    end
  end

  assign cfg_n_subch = (config_n_subch == 5'd0 || config_n_subch > MAX_SUBCH) ? MAX_SUBCH : config_n_subch;
  assign cfg_k_cs    = config_k_cs;
  assign cfg_k_ps    = config_k_ps;

  // LINK OPERATION
  // A new request waits until the previous acknowledge has dropped, which may still be high from
  // an operation whose response a register reset discarded.
  logic link_finish;
  logic link_abandon;

  assign link_finish  = link_wait && link_req && link_ack && !core_rst;
  assign link_abandon = link_wait && core_rst;

  always_ff @(posedge clk_div2) begin
    if (regs_rst) begin
      link_wait         <= 1'b0;
      link_req          <= 1'b0;
      link_done         <= 1'b0;
      link_fail         <= 1'b0;
      link_result_place <= 8'd0;
    end else if (link_cmd_write) begin
      link_wait         <= 1'b1;
      link_done         <= 1'b0;
      link_fail         <= 1'b0;
      link_result_place <= 8'd0;
    end else if (link_abandon) begin
      link_wait <= 1'b0;
      link_req  <= 1'b0;
    end else if (link_finish) begin
      link_wait         <= 1'b0;
      link_req          <= 1'b0;
      link_done         <= 1'b1;
      link_fail         <= link_failed;
      link_result_place <= link_place;
    end else if (link_wait && !link_ack) begin
      link_req <= 1'b1;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk_div2) begin
    if (regs_rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else if (write_accept && !link_cmd_write) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= RESP_OKAY;
    end else if (link_finish) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= RESP_OKAY;
    end else if (link_abandon) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= RESP_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // STICKY STATUS
  // Event toggles are tracked without setting anything while the core is in reset, because its
  // reset returns them to zero.
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set[3:0] = core_rst ? 4'd0 : event_toggle ^ event_seen;
  assign sticky_set[4]   = link_abandon;
  assign sticky_clear    = (write_accept && write_word == WORD_STATUS && s_axil_wstrb[1]) ? s_axil_wdata[12:8] : 5'd0;

  always_ff @(posedge clk_div2) begin
    event_seen <= event_toggle;
  end

  always_ff @(posedge clk_div2) begin
    if (regs_rst)
      status_sticky <= 5'd0;
    else
      status_sticky <= (status_sticky & ~sticky_clear) | sticky_set;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr[7:2])
      WORD_ID:       read_value = BLOCK_ID;
      WORD_CONFIG:   read_value = {17'd0, config_k_ps, 1'b0, config_k_cs, 3'd0, config_n_subch};
      WORD_STATUS:   read_value = {19'd0, status_sticky, 5'd0, link_wait, slot_busy, core_ready};
      WORD_LINK_ID:  read_value = {8'd0, link_dst, link_src};
      WORD_LINK_CMD: read_value = {link_result_place, 6'd0, link_fail, link_done, 7'd0, link_insert, 1'b0, link_peer};
      WORD_SLOTS:    read_value = {slots_skipped, slots_processed};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_div2) begin
    if (regs_rst) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= 32'd0;
    end else if (read_accept) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata  <= read_value;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_rresp = RESP_OKAY;

endmodule
