// RE banks with the rotating lane read schedule, RE select and crossbar into the lanes.
module zslm_re_read #(
  parameter int N_LANES = 6
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           wr_valid,
  input  logic [3:0]                     wr_bank,
  input  logic [7:0]                     wr_addr,
  input  logic [127:0]                   wr_data,
  input  logic [N_LANES-1:0]             rd_valid,
  input  logic [N_LANES-1:0][2:0]        rd_block,
  input  logic [N_LANES-1:0][10:0]       rd_index,
  output logic [2:0]                     rotation,
  output logic [N_LANES-1:0]             re_valid,
  output logic [N_LANES-1:0][31:0]       re_data
);

  // ROTATION
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 3'd1;
    end
  end

  // REQUEST MUX
  // At rotation t, block p is read by lane (p - t) mod 8 only, so each block takes the one
  // request that the count selects. An idle lane's index is masked so that idle bank addresses
  // stay still.
  logic [7:0]       block_request;
  logic [7:0][10:0] block_index;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      block_request[p] = 1'b0;
      block_index[p] = '0;
      for (int i = 0; i < N_LANES; i++) begin
        if (rotation == 3'(p - i)) begin
          block_request[p] = block_request[p] | rd_valid[i];
          block_index[p] = block_index[p] | (rd_index[i] & {11{rd_valid[i]}});
        end
      end
    end
  end

  // BANK INPUT FLOPS
  // Ingest and the lanes use the banks in different phases, and a write wins if they meet.
  logic [127:0]     write_data;
  logic [15:0]      bank_enable;
  logic [15:0]      bank_write;
  logic [15:0][7:0] bank_address;
  logic [15:0][127:0] bank_data;

  always_ff @(posedge clk) begin
    write_data <= wr_data;
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = wr_valid && wr_bank == 4'(b);
    assign read_here = block_request[b / 2] && block_index[b / 2][10] == 1'(b % 2);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= write_here || read_here;
        bank_write[b] <= write_here;
      end
      bank_address[b] <= write_here ? wr_addr : block_index[b / 2][9:2];
    end

    zslm_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (write_data),
      .rdata (bank_data[b])
    );
  end

  // SELECT PIPELINE
  // Half and RE select of each block, and the count and valids of the lanes, follow the bank
  // access to the channel flops.
  logic [2:0][7:0][2:0]        block_select;
  logic [2:0][2:0]             rotation_delay;
  logic [2:0][N_LANES-1:0]     lane_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      block_select[0][p] <= {block_index[p][10], block_index[p][1:0]};
    end
    block_select[1] <= block_select[0];
    block_select[2] <= block_select[1];
    rotation_delay[0] <= rotation;
    rotation_delay[1] <= rotation_delay[0];
    rotation_delay[2] <= rotation_delay[1];
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid[0] <= rd_valid;
      lane_valid[1] <= lane_valid[0];
      lane_valid[2] <= lane_valid[1];
    end
  end

  // CHANNEL FLOPS
  logic [15:0][127:0] channel;

  always_ff @(posedge clk) begin
    channel <= bank_data;
  end

  // RE SELECT
  logic [7:0][127:0] block_word;
  logic [7:0][31:0]  block_re;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      block_word[p] = block_select[2][p][2] ? channel[2 * p + 1] : channel[2 * p];
      block_re[p] = block_word[p][32 * block_select[2][p][1:0] +: 32];
    end
  end

  // CROSSBAR
  // Lane i takes block (t + i) mod 8, a rotation of the eight blocks by t.
  logic [7:0][31:0] rotate_1;
  logic [7:0][31:0] rotate_2;
  logic [7:0][31:0] rotate_4;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rotate_1[p] = rotation_delay[2][0] ? block_re[(p + 1) % 8] : block_re[p];
    end
    for (int p = 0; p < 8; p++) begin
      rotate_2[p] = rotation_delay[2][1] ? rotate_1[(p + 2) % 8] : rotate_1[p];
    end
    for (int p = 0; p < 8; p++) begin
      rotate_4[p] = rotation_delay[2][2] ? rotate_2[(p + 4) % 8] : rotate_2[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_valid <= '0;
    end else begin
      re_valid <= lane_valid[2];
    end
    for (int i = 0; i < N_LANES; i++) begin
      re_data[i] <= rotate_4[i];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < N_LANES; i++) begin
        if (rd_valid[i]) begin
          assert (rd_block[i] == rotation + 3'(i));
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (wr_valid && wr_bank[3:1] == 3'(p)) begin
          assert (!block_request[p]);
        end
      end
    end
  end

endmodule
