// DMRS Gold-sequence generator of one lane, four symbols, with jump-ahead to the job's first RE.
module zslm_dmrs_gen (
  input  logic        clk,
  input  logic        start,
  input  logic [4:0]  subch,
  input  logic [15:0] n_id,
  input  logic [6:0]  slot_num,
  input  logic        advance,
  output logic        ready,
  output logic [7:0]  bits
);

  typedef logic [30:0] state_t;
  typedef logic [30:0][30:0] matrix_t;

  // GF(2) STEP MATRICES
  // Row i of a matrix gives bit i of the next state; state bit i is x(n + i).
  function automatic matrix_t step_matrix(input state_t feedback);
    matrix_t result;
    result = '0;
    for (int i = 0; i < 30; i++) begin
      result[i][i + 1] = 1'b1;
    end
    result[30] = feedback;
    return result;
  endfunction

  function automatic matrix_t multiply(input matrix_t left, input matrix_t right);
    matrix_t result;
    for (int i = 0; i < 31; i++) begin
      result[i] = '0;
      for (int k = 0; k < 31; k++) begin
        if (left[i][k]) begin
          result[i] = result[i] ^ right[k];
        end
      end
    end
    return result;
  endfunction

  function automatic matrix_t power(input state_t feedback, input int steps);
    matrix_t result;
    matrix_t base;
    result = '0;
    for (int i = 0; i < 31; i++) begin
      result[i][i] = 1'b1;
    end
    base = step_matrix(feedback);
    for (int remaining = steps; remaining > 0; remaining = remaining / 2) begin
      if (remaining % 2 == 1) begin
        result = multiply(result, base);
      end
      base = multiply(base, base);
    end
    return result;
  endfunction

  function automatic state_t apply(input matrix_t matrix, input state_t state);
    state_t result;
    for (int i = 0; i < 31; i++) begin
      result[i] = ^(matrix[i] & state);
    end
    return result;
  endfunction

  localparam state_t  X1_FEEDBACK = 31'h0000_0009;          // x1(n+31) = x1(n+3) + x1(n)
  localparam state_t  X2_FEEDBACK = 31'h0000_000F;          // x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
  localparam state_t  X1_START    = apply(power(X1_FEEDBACK, 1600), 31'd1);
  localparam matrix_t X2_START    = power(X2_FEEDBACK, 1600);
  localparam matrix_t X1_JUMP     = power(X1_FEEDBACK, 120);
  localparam matrix_t X2_JUMP     = power(X2_FEEDBACK, 120);
  localparam matrix_t X1_PAIR     = power(X1_FEEDBACK, 2);
  localparam matrix_t X2_PAIR     = power(X2_FEEDBACK, 2);

  logic [5:0]   step;                                       // set-up sequence, holds at 63
  logic [13:0]  product;
  state_t       x1;
  state_t [3:0] x2;

  // C_INIT FACTORS
  // P = (14 slot_num + l + 1)(2 n_id + 1) mod 2^14 is built as 14 (slot_num K) + (l + 1) K.
  logic [13:0] factor;
  logic [13:0] factor_triple;
  logic [1:0]  digit;
  logic [13:0] multiple;

  assign factor = {n_id[12:0], 1'b1};
  assign factor_triple = factor + {factor[12:0], 1'b0};

  always_comb begin
    case (step[1:0])
      2'd1:    digit = slot_num[5:4];
      2'd2:    digit = slot_num[3:2];
      default: digit = slot_num[1:0];
    endcase
    case (digit)
      2'd0:    multiple = '0;
      2'd1:    multiple = factor;
      2'd2:    multiple = {factor[12:0], 1'b0};
      default: multiple = factor_triple;
    endcase
  end

  // SEQUENCE
  // Steps 1 to 3 take the digits of slot_num K, step 4 makes P of symbol 0 and steps 5 to 7 add
  // 3K for the next symbols. The jumps run alongside and end by step 8 + subch.
  always_ff @(posedge clk) begin
    if (start) begin
      step <= 6'd1;
    end else if (step != 6'd63) begin
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product <= slot_num[6] ? factor : '0;
    end else if (step >= 6'd1 && step <= 6'd3) begin
      product <= {product[11:0], 2'b00} + multiple;
    end else if (step == 6'd4) begin
      product <= {product[9:0], 4'b0000} - {product[12:0], 1'b0} + {factor[12:0], 1'b0};
    end else if (step >= 6'd5 && step <= 6'd7) begin
      product <= product + factor_triple;
    end
  end

  // JUMP AND STEP
  logic [5:0] x1_count;
  assign x1_count = step - 6'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      x1 <= X1_START;
    end else if (step >= 6'd1 && x1_count < {1'b0, subch}) begin
      x1 <= apply(X1_JUMP, x1);
    end else if (advance) begin
      x1 <= apply(X1_PAIR, x1);
    end
  end

  // Symbol s loads its start state at step 5 + s, as P for it leaves the adder, then takes subch jumps.
  state_t x2_load;
  assign x2_load = apply(X2_START, {product, n_id, 1'b0});

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    logic [5:0] x2_count;
    assign x2_count = step - 6'(6 + s);

    always_ff @(posedge clk) begin
      if (step == 6'(5 + s)) begin
        x2[s] <= x2_load;
      end else if (step >= 6'(6 + s) && x2_count < {1'b0, subch}) begin
        x2[s] <= apply(X2_JUMP, x2[s]);
      end else if (advance) begin
        x2[s] <= apply(X2_PAIR, x2[s]);
      end
    end

    assign bits[2 * s + 1 : 2 * s] = x1[1:0] ^ x2[s][1:0];
  end

  assign ready = step >= 6'd9 + {1'b0, subch};

endmodule
