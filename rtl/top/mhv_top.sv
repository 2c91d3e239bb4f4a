module mhv_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         cand_valid,
  input  logic [383:0] cand_data,
  output logic         cand_ready,

  output logic         res_valid,
  output logic [159:0] res_data,
  input  logic         res_ready,

  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [255:0] fill_data,
  output logic         fill_ready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                core_sync_n;
  logic [4:0]          stretch_q;
  logic [5:0]          core_rst_n_q;
  logic [7:0]          tile_rst_n_q;
  logic                fabric_rst_n;

  logic                ctrl_cand_en;
  logic                ctrl_fill_en;
  logic                judge_valid;
  logic [5:0]          judge_slot;
  logic                judge_first;
  logic                judge_last;
  logic                judge_drop;
  logic                judge_err_busy;
  logic                judge_err_closed;
  logic                ev_cand;
  logic                ev_fill;
  logic                ev_fill_bad;
  logic                ev_err_busy;
  logic                ev_err_closed;
  logic [5:0]          ev_err_slot;
  logic                ev_result;
  logic                ev_result_hit;
  logic                cand_busy;
  logic                commit_busy;
  logic                st_fill_pending;
  logic [6:0]          st_slots_used;

  logic                dispatch;
  logic                head_valid;
  logic [255:0]        head_ray;
  logic [31:0]         head_tmax;
  logic [39:0]         head_tag;
  logic [1:0]          cand_entry_valid;
  logic [1:0]          cand_entry_new;
  logic                cand_entry_head;
  logic [1:0][5:0]     cand_entry_inst;
  logic [1:0][6:0]     cand_entry_tri;
  logic                cand_hold;
  logic [1:0]          slot_phase;
  logic [31:0]         extra_tmax;
  logic [31:0]         extra_tag_low;
  logic [7:0]          extra_tag_high;
  logic [1:0][2:0][63:0] lane_xform;
  logic [1:0][2:0][63:0] lane_vert;

  logic [15:0]         load_valid;
  logic [15:0]         load_first;
  logic [15:0][63:0]   load_data;
  logic [15:0]         done_valid;
  logic [15:0]         done_hit;
  logic [15:0][31:0]   done_t;
  logic [15:0][31:0]   done_u;
  logic [15:0][31:0]   done_v;
  logic [15:0][39:0]   done_tag;

  logic                gat_valid;
  logic                gat_hit;
  logic [31:0]         gat_t;
  logic [31:0]         gat_u;
  logic [31:0]         gat_v;
  logic [39:0]         gat_tag;

  // core reset
  mhv_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      stretch_q <= 5'd0;
    end else if (!stretch_q[4]) begin
      stretch_q <= stretch_q + 5'd1;
    end
  end

  // one copy of the stretched reset for each unit, so that no copy drives the whole band: cand_in,
  // dispatch, caches, gather, commit and regs in that order; keep stops synthesis from merging them
  for (genvar u = 0; u < 6; u++) begin : g_unit_reset
    (* keep *) always_ff @(posedge clk) begin
      core_rst_n_q[u] <= core_sync_n & stretch_q[4];
    end
  end

  // a register per tile column keeps the reset a timed path across the band, so the tiles enter and leave
  // reset one cycle after the top's own logic; keep stops synthesis from merging the eight copies into one
  for (genvar c = 0; c < 8; c++) begin : g_column
    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n_q[c] <= core_rst_n_q[1];
    end
  end

  // fabric reset
  mhv_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (fabric_rst_n)
  );

  // candidate port and dispatch
  mhv_cand_in u_cand_in (
    .clk              (clk),
    .rst_n            (core_rst_n_q[0]),
    .rst_sync_n       (core_sync_n),
    .scan_en          (scan_en),
    .ctrl_cand_en     (ctrl_cand_en),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_ready       (cand_ready),
    .judge_valid      (judge_valid),
    .judge_slot       (judge_slot),
    .judge_first      (judge_first),
    .judge_last       (judge_last),
    .judge_drop       (judge_drop),
    .judge_err_busy   (judge_err_busy),
    .judge_err_closed (judge_err_closed),
    .ev_cand          (ev_cand),
    .ev_err_busy      (ev_err_busy),
    .ev_err_closed    (ev_err_closed),
    .ev_err_slot      (ev_err_slot),
    .cand_busy        (cand_busy),
    .dispatch         (dispatch),
    .head_valid       (head_valid),
    .head_ray         (head_ray),
    .head_tmax        (head_tmax),
    .head_tag         (head_tag),
    .cand_entry_valid (cand_entry_valid),
    .cand_entry_new   (cand_entry_new),
    .cand_entry_head  (cand_entry_head),
    .cand_entry_inst  (cand_entry_inst),
    .cand_entry_tri   (cand_entry_tri)
  );

  // the lanes are registered twice, once for each half of the band (columns 0 to 3 and 4 to 7)
  mhv_dispatch #(.SIDES(2)) u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n_q[1]),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_ray       (head_ray),
    .head_tmax      (head_tmax),
    .head_tag       (head_tag),
    .cand_hold      (cand_hold),
    .dispatch       (dispatch),
    .slot_phase     (slot_phase),
    .extra_tmax     (extra_tmax),
    .extra_tag_low  (extra_tag_low),
    .extra_tag_high (extra_tag_high),
    .lane_xform     (lane_xform),
    .lane_vert      (lane_vert),
    .load_valid     (load_valid),
    .load_first     (load_first),
    .load_data      (load_data)
  );

  // keyframe caches and fill port
  mhv_caches #(.SIDES(2)) u_caches (
    .clk              (clk),
    .rst_n            (core_rst_n_q[2]),
    .rst_sync_n       (core_sync_n),
    .scan_en          (scan_en),
    .ctrl_fill_en     (ctrl_fill_en),
    .fill_valid       (fill_valid),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .ev_fill          (ev_fill),
    .ev_fill_bad      (ev_fill_bad),
    .st_fill_pending  (st_fill_pending),
    .slot_phase       (slot_phase),
    .dispatch         (dispatch),
    .cand_entry_valid (cand_entry_valid),
    .cand_entry_new   (cand_entry_new),
    .cand_entry_head  (cand_entry_head),
    .cand_entry_inst  (cand_entry_inst),
    .cand_entry_tri   (cand_entry_tri),
    .cand_hold        (cand_hold),
    .extra_tmax       (extra_tmax),
    .extra_tag_low    (extra_tag_low),
    .extra_tag_high   (extra_tag_high),
    .lane_xform       (lane_xform),
    .lane_vert        (lane_vert)
  );

  // tiles, south row west to east, then north row west to east
  mhv_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[0]),
    .load_valid (load_valid[0]),
    .load_first (load_first[0]),
    .load_data  (load_data[0]),
    .done_valid (done_valid[0]),
    .done_hit   (done_hit[0]),
    .done_t     (done_t[0]),
    .done_u     (done_u[0]),
    .done_v     (done_v[0]),
    .done_tag   (done_tag[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  mhv_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[1]),
    .load_valid (load_valid[1]),
    .load_first (load_first[1]),
    .load_data  (load_data[1]),
    .done_valid (done_valid[1]),
    .done_hit   (done_hit[1]),
    .done_t     (done_t[1]),
    .done_u     (done_u[1]),
    .done_v     (done_v[1]),
    .done_tag   (done_tag[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  mhv_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[2]),
    .load_valid (load_valid[2]),
    .load_first (load_first[2]),
    .load_data  (load_data[2]),
    .done_valid (done_valid[2]),
    .done_hit   (done_hit[2]),
    .done_t     (done_t[2]),
    .done_u     (done_u[2]),
    .done_v     (done_v[2]),
    .done_tag   (done_tag[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  mhv_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[3]),
    .load_valid (load_valid[3]),
    .load_first (load_first[3]),
    .load_data  (load_data[3]),
    .done_valid (done_valid[3]),
    .done_hit   (done_hit[3]),
    .done_t     (done_t[3]),
    .done_u     (done_u[3]),
    .done_v     (done_v[3]),
    .done_tag   (done_tag[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  mhv_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[4]),
    .load_valid (load_valid[4]),
    .load_first (load_first[4]),
    .load_data  (load_data[4]),
    .done_valid (done_valid[4]),
    .done_hit   (done_hit[4]),
    .done_t     (done_t[4]),
    .done_u     (done_u[4]),
    .done_v     (done_v[4]),
    .done_tag   (done_tag[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  mhv_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[5]),
    .load_valid (load_valid[5]),
    .load_first (load_first[5]),
    .load_data  (load_data[5]),
    .done_valid (done_valid[5]),
    .done_hit   (done_hit[5]),
    .done_t     (done_t[5]),
    .done_u     (done_u[5]),
    .done_v     (done_v[5]),
    .done_tag   (done_tag[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  mhv_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[6]),
    .load_valid (load_valid[6]),
    .load_first (load_first[6]),
    .load_data  (load_data[6]),
    .done_valid (done_valid[6]),
    .done_hit   (done_hit[6]),
    .done_t     (done_t[6]),
    .done_u     (done_u[6]),
    .done_v     (done_v[6]),
    .done_tag   (done_tag[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  mhv_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[7]),
    .load_valid (load_valid[7]),
    .load_first (load_first[7]),
    .load_data  (load_data[7]),
    .done_valid (done_valid[7]),
    .done_hit   (done_hit[7]),
    .done_t     (done_t[7]),
    .done_u     (done_u[7]),
    .done_v     (done_v[7]),
    .done_tag   (done_tag[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  mhv_tile u_tile8 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[0]),
    .load_valid (load_valid[8]),
    .load_first (load_first[8]),
    .load_data  (load_data[8]),
    .done_valid (done_valid[8]),
    .done_hit   (done_hit[8]),
    .done_t     (done_t[8]),
    .done_u     (done_u[8]),
    .done_v     (done_v[8]),
    .done_tag   (done_tag[8]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:16]),
    .scan_out   (scan_out[17:16])
  );

  mhv_tile u_tile9 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[1]),
    .load_valid (load_valid[9]),
    .load_first (load_first[9]),
    .load_data  (load_data[9]),
    .done_valid (done_valid[9]),
    .done_hit   (done_hit[9]),
    .done_t     (done_t[9]),
    .done_u     (done_u[9]),
    .done_v     (done_v[9]),
    .done_tag   (done_tag[9]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:18]),
    .scan_out   (scan_out[19:18])
  );

  mhv_tile u_tile10 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[2]),
    .load_valid (load_valid[10]),
    .load_first (load_first[10]),
    .load_data  (load_data[10]),
    .done_valid (done_valid[10]),
    .done_hit   (done_hit[10]),
    .done_t     (done_t[10]),
    .done_u     (done_u[10]),
    .done_v     (done_v[10]),
    .done_tag   (done_tag[10]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[21:20]),
    .scan_out   (scan_out[21:20])
  );

  mhv_tile u_tile11 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[3]),
    .load_valid (load_valid[11]),
    .load_first (load_first[11]),
    .load_data  (load_data[11]),
    .done_valid (done_valid[11]),
    .done_hit   (done_hit[11]),
    .done_t     (done_t[11]),
    .done_u     (done_u[11]),
    .done_v     (done_v[11]),
    .done_tag   (done_tag[11]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:22]),
    .scan_out   (scan_out[23:22])
  );

  mhv_tile u_tile12 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[4]),
    .load_valid (load_valid[12]),
    .load_first (load_first[12]),
    .load_data  (load_data[12]),
    .done_valid (done_valid[12]),
    .done_hit   (done_hit[12]),
    .done_t     (done_t[12]),
    .done_u     (done_u[12]),
    .done_v     (done_v[12]),
    .done_tag   (done_tag[12]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[25:24]),
    .scan_out   (scan_out[25:24])
  );

  mhv_tile u_tile13 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[5]),
    .load_valid (load_valid[13]),
    .load_first (load_first[13]),
    .load_data  (load_data[13]),
    .done_valid (done_valid[13]),
    .done_hit   (done_hit[13]),
    .done_t     (done_t[13]),
    .done_u     (done_u[13]),
    .done_v     (done_v[13]),
    .done_tag   (done_tag[13]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:26]),
    .scan_out   (scan_out[27:26])
  );

  mhv_tile u_tile14 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[6]),
    .load_valid (load_valid[14]),
    .load_first (load_first[14]),
    .load_data  (load_data[14]),
    .done_valid (done_valid[14]),
    .done_hit   (done_hit[14]),
    .done_t     (done_t[14]),
    .done_u     (done_u[14]),
    .done_v     (done_v[14]),
    .done_tag   (done_tag[14]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:28]),
    .scan_out   (scan_out[29:28])
  );

  mhv_tile u_tile15 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[7]),
    .load_valid (load_valid[15]),
    .load_first (load_first[15]),
    .load_data  (load_data[15]),
    .done_valid (done_valid[15]),
    .done_hit   (done_hit[15]),
    .done_t     (done_t[15]),
    .done_u     (done_u[15]),
    .done_v     (done_v[15]),
    .done_tag   (done_tag[15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:30]),
    .scan_out   (scan_out[31:30])
  );

  // results
  mhv_gather u_gather (
    .clk        (clk),
    .rst_n      (core_rst_n_q[3]),
    .done_valid (done_valid),
    .done_hit   (done_hit),
    .done_t     (done_t),
    .done_u     (done_u),
    .done_v     (done_v),
    .done_tag   (done_tag),
    .gat_valid  (gat_valid),
    .gat_hit    (gat_hit),
    .gat_t      (gat_t),
    .gat_u      (gat_u),
    .gat_v      (gat_v),
    .gat_tag    (gat_tag)
  );

  mhv_commit u_commit (
    .clk              (clk),
    .rst_n            (core_rst_n_q[4]),
    .rst_sync_n       (core_sync_n),
    .judge_valid      (judge_valid),
    .judge_slot       (judge_slot),
    .judge_first      (judge_first),
    .judge_last       (judge_last),
    .judge_drop       (judge_drop),
    .judge_err_busy   (judge_err_busy),
    .judge_err_closed (judge_err_closed),
    .gat_valid        (gat_valid),
    .gat_hit          (gat_hit),
    .gat_t            (gat_t),
    .gat_u            (gat_u),
    .gat_v            (gat_v),
    .gat_tag          (gat_tag),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .ev_result        (ev_result),
    .ev_result_hit    (ev_result_hit),
    .st_slots_used    (st_slots_used),
    .st_busy          (commit_busy)
  );

  // registers
  mhv_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n_q[5]),
    .hclk            (hclk),
    .hrst_n          (fabric_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .ev_cand         (ev_cand),
    .ev_fill         (ev_fill),
    .ev_fill_bad     (ev_fill_bad),
    .ev_err_busy     (ev_err_busy),
    .ev_err_closed   (ev_err_closed),
    .ev_err_slot     (ev_err_slot),
    .ev_result       (ev_result),
    .ev_result_hit   (ev_result_hit),
    .st_busy         (cand_busy | st_fill_pending | commit_busy),
    .st_fill_pending (st_fill_pending),
    .st_slots_used   (st_slots_used),
    .ctrl_cand_en    (ctrl_cand_en),
    .ctrl_fill_en    (ctrl_fill_en)
  );

  // the top's own chains are stitched after placement
  assign scan_out[35:32] = 4'b0000;

endmodule
