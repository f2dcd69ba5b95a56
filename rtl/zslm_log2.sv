// Sixteen times the base-2 logarithm of an unsigned value, from its leading one and LT.
module zslm_log2 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]           value,
  output logic [$clog2(WIDTH)+3:0]   log
);

  `include "zslm_tables.svh"

  localparam int EXPONENT_WIDTH = $clog2(WIDTH);

  logic [WIDTH-1:0]          smear;     // bit i set when value has a one at or above i
  logic [WIDTH-1:0]          leading;
  logic [WIDTH+3:0]          padded;
  logic [EXPONENT_WIDTH-1:0] exponent;
  logic [3:0]                fraction;

  // LEADING ONE
  always_comb begin
    smear = value;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      smear = smear | (smear >> step);
    end
  end

  assign leading = smear & ~(smear >> 1);
  assign padded = {value, 4'b0000};

  // EXPONENT AND FRACTION
  always_comb begin
    exponent = '0;
    fraction = '0;
    for (int position = 0; position < WIDTH; position++) begin
      exponent = exponent | ({EXPONENT_WIDTH{leading[position]}} & EXPONENT_WIDTH'(position));
      fraction = fraction | ({4{leading[position]}} & padded[position+3 -: 4]);
    end
  end

  assign log = {exponent, log_fraction_table(fraction)};

endmodule
