// Simulation model of the fakeram_256x64 single-port macro with a plain write.
module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  reg [63:0] memory [0:255];
  integer index;

  // WRITE
  // An unknown control or address with the macro enabled spoils the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ
  // Data is defined only after a read cycle, to catch any use of a write or idle cycle.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
