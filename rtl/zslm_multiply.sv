// Signed 16 by 16 multiplier stage that registers the product as a sum row and a carry row.
module zslm_multiply (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [31:0] digits,                               // radix-4 digits of the multiplier, {-2, +2, -1, +1} each
  output logic [32:0] sum,
  output logic [32:0] carry
);

  typedef logic [32:0] row_t;

  function automatic row_t [1:0] compress(input row_t first, input row_t second, input row_t third);
    row_t [1:0] result;
    result[0] = first ^ second ^ third;
    result[1] = {(first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]), 1'b0};
    return result;
  endfunction

  // PARTIAL PRODUCTS
  // A negative digit selects the inverted multiplicand and adds one in the correction row. Each
  // row keeps 17 bits with its sign inverted, and the correction row also carries
  // -sum(2^(16+2i)) mod 2^33.
  localparam row_t SIGN_CORRECTION = 33'h1_AAAB_0000;

  logic [16:0] single;
  logic [16:0] double;
  row_t [8:0]  rows;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    rows[8] = SIGN_CORRECTION;
    for (int i = 0; i < 8; i++) begin
      logic [16:0] row;
      row = ({17{digits[4 * i]}} & single) | ({17{digits[4 * i + 1]}} & ~single)
            | ({17{digits[4 * i + 2]}} & double) | ({17{digits[4 * i + 3]}} & ~double);
      rows[i] = row_t'({!row[16], row[15:0]}) << (2 * i);
      rows[8][2 * i] = digits[4 * i + 1] || digits[4 * i + 3];
    end
  end

  // REDUCTION TREE
  row_t [5:0] level_1;
  row_t [3:0] level_2;
  row_t [2:0] level_3;
  row_t [1:0] level_4;

  assign level_1[1:0] = compress(rows[0], rows[1], rows[2]);
  assign level_1[3:2] = compress(rows[3], rows[4], rows[5]);
  assign level_1[5:4] = compress(rows[6], rows[7], rows[8]);
  assign level_2[1:0] = compress(level_1[0], level_1[1], level_1[2]);
  assign level_2[3:2] = compress(level_1[3], level_1[4], level_1[5]);
  assign level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
  assign level_3[2] = level_2[3];
  assign level_4 = compress(level_3[0], level_3[1], level_3[2]);

  always_ff @(posedge clk) begin
    sum <= level_4[0];
    carry <= level_4[1];
  end

endmodule
