(* keep_hierarchy *)
module mhv_tile_read_group (
  input  logic [7:0] select,
  input  logic [7:0] bits,
  output logic       data
);

  assign data = |(select & bits);

endmodule
