module mhv_lane_xform #(
  parameter int SIDES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   read,
  input  logic [255:0]           read_data,
  output logic [SIDES-1:0][63:0] lane
);

  logic          load_q;
  logic [255:64] capture_q;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= read;
    end
  end

  // capture, then one beat down per cycle
  // the top quarter follows the macro every cycle, since it is needed only in the cycle after a load
  always_ff @(posedge clk) begin
    if (load_q) begin
      capture_q[191:64] <= read_data[191:64];
    end else begin
      capture_q[191:64] <= capture_q[255:128];
    end
    capture_q[255:192] <= read_data[255:192];
  end

  // lane register, one copy for each half of the band so that no copy drives the whole
  // band; the next word is selected once, next to the macro, so that only the selected
  // word travels to the copies and not the macro word and the capture word to each;
  // keep stops synthesis from merging the copies
  logic [63:0] lane_next;

  assign lane_next = load_q ? read_data[63:0] : capture_q[127:64];

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    logic [63:0] lane_q;

    (* keep *) always_ff @(posedge clk) begin
      lane_q <= lane_next;
    end

    assign lane[s] = lane_q;
  end

endmodule
