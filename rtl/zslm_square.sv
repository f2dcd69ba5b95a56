// Square of a signed 16-bit value, registered as a sum row and a carry row.
module zslm_square (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  typedef logic [31:0] row_t;

  function automatic row_t [1:0] compress(input row_t first, input row_t second, input row_t third);
    row_t [1:0] result;
    result[0] = first ^ second ^ third;
    result[1] = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]), 1'b0};
    return result;
  endfunction

  // PARTIAL PRODUCTS
  // With u = value ^ sign (15 bits), value^2 = u^2 + sign (2u + 1). The bits of each column are
  // stacked from row 0 up, which gives at most nine rows.
  logic        sign;
  logic [14:0] magnitude;
  row_t [8:0]  rows;

  assign sign = value[15];
  assign magnitude = value[14:0] ^ {15{sign}};

  for (genvar c = 0; c < 32; c++) begin : g_column
    localparam int LOW = (c > 15) ? c - 15 : 0;
    localparam int HIGH = (c >= 2) ? (c - 2) / 2 : -1;
    localparam int CROSS = (HIGH >= LOW) ? HIGH - LOW + 1 : 0;
    localparam int DIAGONAL = (c % 2 == 0 && c / 2 <= 14) ? 1 : 0;
    localparam int CORRECTION = (c <= 15) ? 1 : 0;

    for (genvar i = LOW; i <= HIGH; i++) begin : g_cross
      assign rows[i - LOW][c] = magnitude[i] & magnitude[c - 1 - i];
    end
    if (DIAGONAL == 1) begin : g_diagonal
      assign rows[CROSS][c] = magnitude[c / 2];
    end
    if (CORRECTION == 1) begin : g_correction
      if (c == 0) begin : g_one
        assign rows[CROSS + DIAGONAL][c] = sign;
      end else begin : g_double
        assign rows[CROSS + DIAGONAL][c] = sign & magnitude[c - 1];
      end
    end
    for (genvar r = CROSS + DIAGONAL + CORRECTION; r < 9; r++) begin : g_empty
      assign rows[r][c] = 1'b0;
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
