module mhv_dispatch #(
  parameter int SIDES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic [255:0]      head_ray,
  input  logic [31:0]       head_tmax,
  input  logic [39:0]       head_tag,
  input  logic              cand_hold,
  output logic              dispatch,
  output logic [1:0]        slot_phase,
  output logic [31:0]       extra_tmax,
  output logic [31:0]       extra_tag_low,
  output logic [7:0]        extra_tag_high,
  input  logic [SIDES-1:0][2:0][63:0] lane_xform,
  input  logic [SIDES-1:0][2:0][63:0] lane_vert,
  output logic [15:0]       load_valid,
  output logic [15:0]       load_first,
  output logic [15:0][63:0] load_data
);

  logic [5:0]       slot_count_q;
  logic [255:0]     ray_q;
  logic [4:0][31:0] tmax_q;
  logic [4:0][39:0] tag_q;
  logic [7:0]       tag_high_q;
  logic [15:0]      start_q;

  logic             slot_end;
  logic             slot_clk;
  logic [3:0]       slot_tile;
  logic [1:0]       phase_after;

  logic [SIDES-1:0][6:0][63:0] lanes;
  logic [SIDES-1:0]            lane_shift;
  logic [SIDES-1:0]            ray_first;

  // slot counter
  // the low two bits are the phase within the 4-cycle slot, the high four the tile of the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count_q <= 6'd0;
    end else begin
      slot_count_q <= slot_count_q + 6'd1;
    end
  end

  assign slot_phase = slot_count_q[1:0];
  assign slot_tile = slot_count_q[5:2];
  assign slot_end = slot_phase == 2'd3;
  assign dispatch = slot_end & head_valid & ~cand_hold;

  // candidate register and tmax, tag pipeline
  // these load at every slot end, dispatched or not, because only the lane selects say whether a window is used
  mhv_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    ray_q <= head_ray;
    tmax_q <= {tmax_q[3:0], head_tmax};
    tag_q <= {tag_q[3:0], head_tag};
    tag_high_q <= tag_q[4][39:32];
  end

  assign extra_tmax = tmax_q[4];
  assign extra_tag_low = tag_q[4][31:0];
  assign extra_tag_high = tag_high_q;

  // ray lane and lane strobes, one copy for each half of the band
  // phase_q is a one-hot copy of slot_phase, loaded with the phase after the current one, so that the
  // lane multiplexer needs no decode from the slot counter. The ray word is selected once, next to
  // ray_q, so that only the selected word travels to the copies and not all of ray_q; keep stops
  // synthesis from merging the copies
  assign phase_after = slot_phase + 2'd1;

  logic [3:0]  phase_q;
  logic [63:0] ray_lane_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 4'b0001;
    end else begin
      phase_q <= 4'b0001 << phase_after;
    end
  end

  assign ray_lane_next = ({64{phase_q[0]}} & ray_q[255:192]) | ({64{phase_q[1]}} & ray_q[63:0])
                       | ({64{phase_q[2]}} & ray_q[127:64]) | ({64{phase_q[3]}} & ray_q[191:128]);

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    logic        first_q;
    logic        lane_shift_q;
    logic [63:0] ray_lane_q;
    logic        ray_first_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_q <= 1'b1;
        lane_shift_q <= 1'b0;
      end else begin
        first_q <= phase_after == 2'd0;
        lane_shift_q <= slot_end;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      ray_lane_q <= ray_lane_next;
      ray_first_q <= first_q;
    end

    assign lanes[s] = {lane_vert[s], lane_xform[s], ray_lane_q};
    assign lane_shift[s] = lane_shift_q;
    assign ray_first[s] = ray_first_q;
  end

  // lane select strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 16'b0;
    end else begin
      start_q <= dispatch ? (16'b1 << slot_tile) : 16'b0;
    end
  end

  // load muxes, columns 0 to 3 on the west copies and 4 to 7 on the east ones
  for (genvar t = 0; t < 16; t++) begin : g_tile
    localparam int SIDE = (SIDES > 1 && t % 8 >= 4) ? 1 : 0;

    mhv_load_mux u_load_mux (
      .clk        (clk),
      .rst_n      (rst_n),
      .lane_shift (lane_shift[SIDE]),
      .lane_start (start_q[t]),
      .ray_first  (ray_first[SIDE]),
      .lane_data  (lanes[SIDE]),
      .load_valid (load_valid[t]),
      .load_first (load_first[t]),
      .load_data  (load_data[t])
    );
  end

endmodule
