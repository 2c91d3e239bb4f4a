module twin_tile (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] data_in,
  output logic [3:0] data_out
);

  logic       load_q;
  logic [3:0] data_q;
  logic [3:0] sum_q;
  logic [3:0] out_q;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    load_q <= load;
    data_q <= data_in;
  end

  // a clock gate with its test enable on scan_en, as in the tile's scratch words
  ICGx1_ASAP7_75t_R u_gate (
    .CLK (clk),
    .ENA (load_q),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    sum_q <= sum_q + data_q;
  end

  always_ff @(posedge clk) begin
    out_q <= sum_q ^ {data_q[2:0], data_q[3]};
  end

  assign data_out = out_q;

endmodule
