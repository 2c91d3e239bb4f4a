module mhv_lane_vert #(
  parameter int SIDES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   read,
  input  logic                   read_odd,
  input  logic [95:0]            read_data,
  input  logic [31:0]            extra_a,
  input  logic [31:0]            extra_b,
  output logic [SIDES-1:0][63:0] lane
);

  logic         odd_q;
  logic         load_q;
  logic         last_odd_q;
  logic [95:64] capture_q;
  logic [63:0]  lane_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
      load_q <= 1'b0;
      last_odd_q <= 1'b0;
    end else begin
      odd_q <= read_odd;
      load_q <= read;
      if (load_q) begin
        last_odd_q <= odd_q;
      end
    end
  end

  // z follows the macro every cycle, since it is needed only in the cycle after a load
  always_ff @(posedge clk) begin
    capture_q[95:64] <= read_data[95:64];
  end

  // lane register, {z, y, x} at a load, then {extra, z}, one copy for each half of the band;
  // the next word is selected once, next to the macro, so that only the selected word
  // travels to the copies; keep stops synthesis from merging them
  assign lane_next = load_q ? read_data[63:0] : {last_odd_q ? extra_b : extra_a, capture_q[95:64]};

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    logic [63:0] lane_q;

    (* keep *) always_ff @(posedge clk) begin
      lane_q <= lane_next;
    end

    assign lane[s] = lane_q;
  end

endmodule
