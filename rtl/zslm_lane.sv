// Estimation lane: reads one job's DMRS REs, despreads and smooths them, and sums powers and correlations.
module zslm_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  rotation,
  input  logic        job_valid,
  input  logic [6:0]  job_peer,
  input  logic [4:0]  job_subch,
  input  logic        job_port,
  input  logic [15:0] job_n_id,
  input  logic [6:0]  job_slot_num,
  input  logic [5:0]  job_seq,
  input  logic        re_valid,
  input  logic [31:0] re_data,
  input  logic        res_ready,
  output logic        lane_idle,
  output logic        rd_valid,
  output logic [2:0]  rd_block,
  output logic [10:0] rd_index,
  output logic        res_valid,
  output logic [5:0]  res_seq,
  output logic [6:0]  res_peer,
  output logic [4:0]  res_subch,
  output logic        res_port,
  output logic [39:0] res_s,
  output logic [39:0] res_n,
  output logic [39:0] res_tr,
  output logic [39:0] res_ti,
  output logic [39:0] res_fr,
  output logic [39:0] res_fi
);

  // A request loaded at edge X is at the lane input during the cycle before edge X + 5, where its
  // sequence bits are taken. The generator is ready 10 + subch edges after the job is accepted,
  // so the first request is loaded 5 + subch edges after it.
  localparam logic [5:0] READ_LEAD = 6'd4;
  localparam logic [8:0] LAST_READ = 9'd479;

  // CONTROL
  logic        busy;
  logic        reading;
  logic        draining;
  logic        accept;
  logic        start;                                       // first datapath edge of a job
  logic        finished;                                    // last sum added, from the datapath
  logic [5:0]  setup_count;
  logic [8:0]  read_count;
  logic [2:0]  next_block;
  logic [1:0]  first_symbol;                                // DMRS symbol of the first block read
  logic [15:0] n_id;
  logic [6:0]  slot_num;

  assign lane_idle = !busy && !res_valid;
  assign accept = job_valid && lane_idle;
  assign next_block = rotation + 3'(LANE + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      draining <= 1'b0;
      start <= 1'b0;
      rd_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (busy && !reading && !draining) begin
        if (setup_count == {1'b0, res_subch} + READ_LEAD) begin
          reading <= 1'b1;
          rd_valid <= 1'b1;
        end
      end else if (reading) begin
        if (read_count == LAST_READ) begin
          reading <= 1'b0;
          rd_valid <= 1'b0;
          draining <= 1'b1;
        end
      end else if (draining && finished) begin
        draining <= 1'b0;
        busy <= 1'b0;
        res_valid <= 1'b1;
      end
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // Job fields and read addressing
  always_ff @(posedge clk) begin
    rd_block <= next_block;
    if (accept) begin
      res_seq <= job_seq;
      res_peer <= job_peer;
      res_subch <= job_subch;
      res_port <= job_port;
      n_id <= job_n_id;
      slot_num <= job_slot_num;
      setup_count <= '0;
    end else if (busy && !reading && !draining) begin
      setup_count <= setup_count + 6'd1;
      read_count <= '0;
      first_symbol <= next_block[1:0];
      rd_index <= {res_subch, 6'd0} - {4'd0, res_subch, 2'd0};
    end else if (reading) begin
      read_count <= read_count + 9'd1;
      if (read_count[2:0] == 3'd7) begin
        rd_index <= rd_index + 11'd1;
      end
    end
  end

  // DATAPATH CLOCK
  // The datapath also runs in reset so that its valid flags start clean.
  logic datapath_clk;

  zslm_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // INPUT
  // The sequence signs of an RE are found while it waits at the lane input, from the count of
  // REs taken before it.
  logic        input_valid;
  logic [31:0] input_data;
  logic [1:0]  input_negate;                                // negate the A and B terms
  logic [2:0]  input_position;
  logic [5:0]  input_group;
  logic [8:0]  incoming_count;
  logic        generator_ready;
  logic [7:0]  sequence_bits;
  logic [1:0]  incoming_symbol;
  logic [1:0]  chip;

  zslm_dmrs_gen u_dmrs (
    .clk      (datapath_clk),
    .start    (start),
    .subch    (res_subch),
    .n_id     (n_id),
    .slot_num (slot_num),
    .advance  (re_valid && incoming_count[2:0] == 3'd7),
    .ready    (generator_ready),
    .bits     (sequence_bits)
  );

  assign incoming_symbol = first_symbol + incoming_count[1:0];
  assign chip = sequence_bits[2 * incoming_symbol +: 2];

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= re_valid;
    end
    if (start) begin
      incoming_count <= '0;
    end else if (re_valid) begin
      incoming_count <= incoming_count + 9'd1;
    end
    input_data <= re_data;
    input_negate <= chip ^ {2{res_port && incoming_count[3]}};
    input_position <= incoming_count[2:0];
    input_group <= incoming_count[8:3];
  end

  // DESPREAD AND SMOOTHING
  // A negated term is inverted and gets its +1 as a carry. The despread RE of an even k waits
  // eight cycles for its partner of the same block.
  logic        negate_a;
  logic        negate_b;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [17:0] despread_r;
  logic [17:0] despread_i;
  logic [35:0] pair_delay [8];
  logic signed [18:0] pair_r;
  logic signed [18:0] pair_i;

  assign {negate_b, negate_a} = input_negate;
  assign sample_i = input_data[15:0];
  assign sample_q = input_data[31:16];
  assign despread_r = 18'($signed(sample_i ^ {16{negate_a}})) + 18'($signed(sample_q ^ {16{negate_b}}))
                      + 18'(negate_a) + 18'(negate_b);
  assign despread_i = 18'($signed(sample_q ^ {16{negate_a}})) + 18'($signed(sample_i ^ {16{!negate_b}}))
                      + 18'(negate_a) + 18'(!negate_b);

  always_ff @(posedge datapath_clk) begin
    pair_delay[0] <= {despread_i, despread_r};
    for (int i = 1; i < 8; i++) begin
      pair_delay[i] <= pair_delay[i - 1];
    end
  end

  assign pair_r = 19'($signed(despread_r)) + 19'($signed(pair_delay[7][17:0]));
  assign pair_i = 19'($signed(despread_i)) + 19'($signed(pair_delay[7][35:18]));

  logic        h_valid;
  logic        h_first;                                     // j = 0
  logic        h_last;                                      // j = 29
  logic [2:0]  h_position;
  logic [16:0] h_r;
  logic [16:0] h_i;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= input_valid && input_group[0];
    end
    h_first <= input_group == 6'd1;
    h_last <= input_group == 6'd59;
    h_position <= input_position;
    h_r <= 17'(pair_r >>> 2);
    h_i <= 17'(pair_i >>> 2);
  end

  // H RING
  // The eight h of a group enter while the ring shifts. In the next eight cycles the ring turns
  // once, pairing adjacent symbols for F and taking each h for S, and is then back in place for
  // the next group's T and N.
  logic [33:0] ring [8];
  logic        pass_active;
  logic        pass_last;
  logic [2:0]  pass_count;
  logic [1:0]  pass_symbol;

  always_ff @(posedge datapath_clk) begin
    ring[0] <= h_valid ? {h_i, h_r} : ring[7];
    for (int i = 1; i < 8; i++) begin
      ring[i] <= ring[i - 1];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst || start) begin
      pass_active <= 1'b0;
    end else if (h_valid && h_position == 3'd7) begin
      pass_active <= 1'b1;
    end else if (pass_count == 3'd7) begin
      pass_active <= 1'b0;
    end
    if (h_valid && h_position == 3'd7) begin
      pass_count <= '0;
      pass_last <= h_last;
    end else begin
      pass_count <= pass_count + 3'd1;
    end
  end

  assign pass_symbol = first_symbol + pass_count[1:0];

  // OPERANDS
  // Every h lies in [-32768, 32768], so a multiplier takes the low 16 bits, and a product with
  // exactly one +32768 operand is negated by flipping the signs of its radix-4 digits.
  logic [16:0] current_r;
  logic [16:0] current_i;
  logic [16:0] older_r;
  logic [16:0] older_i;
  logic signed [17:0] step_r;
  logic signed [17:0] step_i;
  logic [3:0]  top;                                         // +32768 flags: current r, i, older r, i
  logic [3:0]  negate;

  assign current_r = h_valid ? h_r : ring[6][16:0];
  assign current_i = h_valid ? h_i : ring[6][33:17];
  assign older_r = ring[7][16:0];
  assign older_i = ring[7][33:17];
  assign step_r = 18'($signed(current_r)) - 18'($signed(older_r));
  assign step_i = 18'($signed(current_i)) - 18'($signed(older_i));
  assign top = {older_i[16:15] == 2'b01, older_r[16:15] == 2'b01,
                current_i[16:15] == 2'b01, current_r[16:15] == 2'b01};
  assign negate = {!(top[0] ^ top[3]), top[1] ^ top[2], top[1] ^ top[3], top[0] ^ top[2]};

  // Products 0 and 1 make the real part and 2 minus 3 the imaginary part. Each multiplier has
  // operand flops of its own to keep their fanout low.
  logic [15:0] multiplicand [4];
  logic [15:0] multiplier   [4];
  logic [15:0] square       [2];

  assign multiplicand[0] = current_r[15:0];
  assign multiplier[0] = older_r[15:0];
  assign multiplicand[1] = current_i[15:0];
  assign multiplier[1] = older_i[15:0];
  assign multiplicand[2] = current_i[15:0];
  assign multiplier[2] = older_r[15:0];
  assign multiplicand[3] = current_r[15:0];
  assign multiplier[3] = older_i[15:0];
  assign square[0] = h_valid ? 16'(step_r >>> 1) : older_r[15:0];
  assign square[1] = h_valid ? 16'(step_i >>> 1) : older_i[15:0];

  // Radix-4 digits, {-2, +2, -1, +1} each
  function automatic logic [31:0] radix4(input logic [15:0] value, input logic flip);
    logic [16:0] window;
    logic [31:0] result;
    window = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      logic negative;
      logic one;
      logic two;
      negative = window[2 * i + 2] ^ flip;
      one = window[2 * i + 1] ^ window[2 * i];
      two = (window[2 * i + 2] && !window[2 * i + 1] && !window[2 * i])
            || (!window[2 * i + 2] && window[2 * i + 1] && window[2 * i]);
      result[4 * i +: 4] = {two && negative, two && !negative, one && negative, one && !negative};
    end
    return result;
  endfunction

  logic        operand_product_valid;
  logic        operand_square_valid;
  logic        operand_frequency;                           // F and S, else T and N
  logic        operand_last;
  logic [15:0] operand_multiplicand [4];
  logic [31:0] operand_digits       [4];
  logic [15:0] operand_square       [2];

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      operand_product_valid <= 1'b0;
      operand_square_valid <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_product_valid <= h_valid ? !h_first : pass_active && pass_symbol != 2'd3;
      operand_square_valid <= h_valid ? !h_first : pass_active;
      operand_last <= !h_valid && pass_active && pass_last && pass_count == 3'd7;
    end
    operand_frequency <= !h_valid;
    for (int k = 0; k < 4; k++) begin
      operand_multiplicand[k] <= multiplicand[k];
      operand_digits[k] <= radix4(multiplier[k], negate[k]);
    end
    operand_square <= square;
  end

  // PRODUCTS
  // Each product and square leaves its unit as a sum row and a carry row.
  logic [32:0] product_sum      [4];
  logic [32:0] product_carry    [4];
  logic [31:0] square_sum_row   [2];
  logic [31:0] square_carry_row [2];
  logic        product_valid;
  logic        square_valid;
  logic        product_frequency;
  logic        product_last;

  for (genvar k = 0; k < 4; k++) begin : g_product
    zslm_multiply u_multiply (
      .clk          (datapath_clk),
      .multiplicand (operand_multiplicand[k]),
      .digits       (operand_digits[k]),
      .sum          (product_sum[k]),
      .carry        (product_carry[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_square
    zslm_square u_square (
      .clk   (datapath_clk),
      .value (operand_square[k]),
      .sum   (square_sum_row[k]),
      .carry (square_carry_row[k])
    );
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      square_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= operand_product_valid;
      square_valid <= operand_square_valid;
      product_last <= operand_last;
    end
    product_frequency <= operand_frequency;
  end

  // SUMS OF PRODUCTS
  logic        sum_valid;
  logic        sum_square_valid;
  logic        sum_frequency;
  logic        sum_last;
  logic [32:0] sum_real;
  logic [32:0] sum_imaginary;
  logic [31:0] sum_square;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_square_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_square_valid <= square_valid;
      sum_last <= product_last;
    end
    sum_frequency <= product_frequency;
    sum_real <= product_sum[0] + product_carry[0] + product_sum[1] + product_carry[1];
    sum_imaginary <= product_sum[2] + product_carry[2] + product_sum[3] + product_carry[3];
    sum_square <= square_sum_row[0] + square_carry_row[0] + square_sum_row[1] + square_carry_row[1];
  end

  // ACCUMULATORS
  // Pair 0 sums the real parts, pair 1 the imaginary parts and pair 2 the squares, into entry 0
  // (T or N) or entry 1 (F or S). A sum is added in two 20-bit halves on successive cycles, the
  // upper half with the carry of the lower.
  logic [32:0] addend       [3];
  logic [2:0]  addend_valid;
  logic [39:0] total        [3][2];
  logic [2:0]  lower_carry;
  logic [12:0] upper_addend [3];
  logic [2:0]  upper_valid;
  logic        upper_frequency;
  logic        upper_last;

  assign addend[0] = sum_real;
  assign addend[1] = sum_imaginary;
  assign addend[2] = {1'b0, sum_square};
  assign addend_valid = {sum_square_valid, sum_valid, sum_valid};

  for (genvar q = 0; q < 3; q++) begin : g_pair
    logic [20:0] lower;
    logic [19:0] upper;

    assign lower = {1'b0, total[q][sum_frequency][19:0]} + {1'b0, addend[q][19:0]};
    assign upper = total[q][upper_frequency][39:20] + 20'($signed(upper_addend[q])) + 20'(lower_carry[q]);

    always_ff @(posedge datapath_clk) begin
      lower_carry[q] <= lower[20];
      upper_addend[q] <= addend[q][32:20];
      if (start) begin
        total[q][0] <= '0;
        total[q][1] <= '0;
      end else begin
        if (addend_valid[q]) begin
          total[q][sum_frequency][19:0] <= lower[19:0];
        end
        if (upper_valid[q]) begin
          total[q][upper_frequency][39:20] <= upper;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      upper_valid <= '0;
      upper_last <= 1'b0;
      finished <= 1'b0;
    end else begin
      upper_valid <= addend_valid;
      upper_last <= sum_last;
      finished <= upper_last;
    end
    upper_frequency <= sum_frequency;
  end

  assign res_tr = total[0][0];
  assign res_fr = total[0][1];
  assign res_ti = total[1][0];
  assign res_fi = total[1][1];
  assign res_n = total[2][0];
  assign res_s = total[2][1];

  // CHECKS
  always_ff @(posedge datapath_clk) begin
    if (!rst && re_valid) begin
      assert (generator_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && job_valid) begin
      assert (lane_idle);
    end
  end

endmodule
