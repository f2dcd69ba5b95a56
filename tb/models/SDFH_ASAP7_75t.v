// Simulation models of the kit's scan flops, which capture SI while SE is high and drive only QN.

module SDFHx1_ASAP7_75t_R (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_L (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_SL (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_SL (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_SL (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_SL (output reg QN, input wire CLK, input wire D, input wire SE, input wire SI);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
