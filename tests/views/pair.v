module pair (clk, d, q);
  input clk;
  input [1:0] d;
  output q;
endmodule
