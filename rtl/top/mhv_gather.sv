module mhv_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       done_valid,
  input  logic [15:0]       done_hit,
  input  logic [15:0][31:0] done_t,
  input  logic [15:0][31:0] done_u,
  input  logic [15:0][31:0] done_v,
  input  logic [15:0][39:0] done_tag,
  output logic              gat_valid,
  output logic              gat_hit,
  output logic [31:0]       gat_t,
  output logic [31:0]       gat_u,
  output logic [31:0]       gat_v,
  output logic [39:0]       gat_tag
);

  logic [3:0]        link_valid_q;
  logic [3:0][136:0] link_data_q;

  logic [15:0][136:0] done_data;
  logic [3:0]         pair_valid;
  logic [3:0][136:0]  pair_data;
  logic [7:0]         column_valid;
  logic [7:0][136:0]  column_data;

  for (genvar t = 0; t < 16; t++) begin : g_tile
    assign done_data[t] = {done_hit[t], done_t[t], done_u[t], done_v[t], done_tag[t]};
  end

  // column pairs
  // pair j is columns 2j and 2j+1, that is tiles 2j and 2j+1 in the south row and 2j+8 and 2j+9 in the north row;
  // the two tiles of a column are merged first, across the band, so that one word a column runs along it
  for (genvar c = 0; c < 8; c++) begin : g_column
    assign column_valid[c] = done_valid[c] | done_valid[c + 8];
    assign column_data[c] = done_data[c] | done_data[c + 8];
  end

  for (genvar j = 0; j < 4; j++) begin : g_pair
    assign pair_valid[j] = column_valid[2 * j] | column_valid[2 * j + 1];
    assign pair_data[j] = column_data[2 * j] | column_data[2 * j + 1];
  end

  // chain from the east end to the commit unit at the west end
  // running west puts the long latency on the east columns, so the east to west wrap of the slots still arrives
  // one cycle after the result before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 4'b0;
    end else begin
      link_valid_q[3] <= pair_valid[3];
      for (int j = 0; j < 3; j++) begin
        link_valid_q[j] <= link_valid_q[j + 1] | pair_valid[j];
      end
    end
  end

  // done data is zero between pulses, so the data links need no reset
  always_ff @(posedge clk) begin
    link_data_q[3] <= pair_data[3];
    for (int j = 0; j < 3; j++) begin
      link_data_q[j] <= link_data_q[j + 1] | pair_data[j];
    end
  end

  assign gat_valid = link_valid_q[0];
  assign {gat_hit, gat_t, gat_u, gat_v, gat_tag} = link_data_q[0];

endmodule
