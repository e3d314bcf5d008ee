// Scan flops, simulation models

// Take SI while SE is high, D otherwise, and drive its inverse on QN
// The kit's models of these cells update QN from a table primitive, which Verilator evaluates at once,
// so a chain of them shifts through in one clock.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule
