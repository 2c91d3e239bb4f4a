module twin_top (
  input  logic       clk,
  input  logic       hclk,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] data_in,
  output logic [3:0] data_out,
  input  logic       fabric_in,
  output logic       fabric_out
);

  logic       load_q;
  logic [3:0] data_q;
  logic [3:0] out_q;
  logic [3:0] tile0_out;
  logic [3:0] tile1_out;
  logic [1:0] fabric_q;

  always_ff @(posedge clk) begin
    load_q <= load;
    data_q <= data_in;
    out_q  <= tile0_out ^ tile1_out;
  end

  twin_tile u_tile0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_q),
    .data_in (data_q),
    .data_out(tile0_out)
  );

  twin_tile u_tile1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_q),
    .data_in (~data_q),
    .data_out(tile1_out)
  );

  always_ff @(posedge hclk) begin
    fabric_q <= {fabric_q[0], fabric_in};
  end

  assign data_out = out_q;
  assign fabric_out = fabric_q[1];

endmodule
