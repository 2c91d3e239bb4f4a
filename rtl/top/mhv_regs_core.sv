module mhv_regs_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_sync,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  input  logic        ev_cand,
  input  logic        ev_fill,
  input  logic        ev_fill_bad,
  input  logic        ev_err_busy,
  input  logic        ev_err_closed,
  input  logic [5:0]  ev_err_slot,
  input  logic        ev_result,
  input  logic        ev_result_hit,
  input  logic        st_busy,
  input  logic        st_fill_pending,
  input  logic [6:0]  st_slots_used,
  output logic        ctrl_cand_en,
  output logic        ctrl_fill_en
);

  localparam logic [31:0] ID_VALUE = 32'h4D48_5631;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ERR = 10'd3;
  localparam logic [9:0] WORD_ERR_INFO = 10'd4;
  localparam logic [9:0] WORD_CAND_COUNT = 10'd5;
  localparam logic [9:0] WORD_RESULT_COUNT = 10'd6;
  localparam logic [9:0] WORD_HIT_COUNT = 10'd7;
  localparam logic [9:0] WORD_FILL_COUNT = 10'd8;

  logic        armed_q;
  logic        ack_q;
  logic        perform;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  logic        cand_q;
  logic        fill_q;
  logic        fill_bad_q;
  logic        err_busy_q;
  logic        err_closed_q;
  logic [5:0]  err_slot_q;
  logic        result_q;
  logic        result_hit_q;

  logic [1:0]  ctrl_q;
  logic [1:0]  ctrl_port_q;
  logic [2:0]  err_q;
  logic [2:0]  err_clear;
  logic [2:0]  err_kept;
  logic        info_kept;
  logic        info_valid_q;
  logic [5:0]  info_slot_q;
  logic        cand_error;

  logic [31:0] cand_count;
  logic [31:0] result_count;
  logic [31:0] hit_count;
  logic [31:0] fill_count;

  // request side of the handshake
  // after a core reset a request still high may be the one that the reset cut off, so none is taken before the
  // request has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      if (perform) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign perform = req_sync & armed_q & !ack_q;
  assign write = perform & req_write;

  // event strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_q <= 1'b0;
      fill_q <= 1'b0;
      fill_bad_q <= 1'b0;
      err_busy_q <= 1'b0;
      err_closed_q <= 1'b0;
      result_q <= 1'b0;
      result_hit_q <= 1'b0;
    end else begin
      cand_q <= ev_cand;
      fill_q <= ev_fill;
      fill_bad_q <= ev_fill_bad;
      err_busy_q <= ev_err_busy;
      err_closed_q <= ev_err_closed;
      result_q <= ev_result;
      result_hit_q <= ev_result_hit;
    end
  end

  always_ff @(posedge clk) begin
    err_slot_q <= ev_err_slot;
  end

  // control
  // The enables of cand_ready and fill_ready come from a copy of their own, which is placed at those
  // ports, because their output budgets leave about half the period. keep stops synthesis from
  // merging the copy with ctrl_q.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= 2'b11;
    end else if (write & (req_addr == WORD_CTRL)) begin
      ctrl_q <= req_wdata[1:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_port_q <= 2'b11;
    end else if (write & (req_addr == WORD_CTRL)) begin
      ctrl_port_q <= req_wdata[1:0];
    end
  end

  assign ctrl_cand_en = ctrl_port_q[0];
  assign ctrl_fill_en = ctrl_port_q[1];

  // error flags, cleared by the write before the events of the same cycle are set
  assign err_clear = (write & (req_addr == WORD_ERR)) ? req_wdata[2:0] : 3'd0;
  assign err_kept = err_q & ~err_clear;
  assign info_kept = info_valid_q & (err_kept != 3'd0);
  assign cand_error = err_busy_q | err_closed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= 3'd0;
      info_valid_q <= 1'b0;
      info_slot_q <= 6'd0;
    end else begin
      err_q <= err_kept | {fill_bad_q, err_closed_q, err_busy_q};
      if (cand_error & !info_kept) begin
        info_valid_q <= 1'b1;
        info_slot_q <= err_slot_q;
      end else if (!info_kept) begin
        info_valid_q <= 1'b0;
        info_slot_q <= 6'd0;
      end
    end
  end

  // counters, where a clearing write and an event of the same cycle leave a count of one
  mhv_regs_counter u_cand_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (write & (req_addr == WORD_CAND_COUNT)),
    .event_strobe (cand_q),
    .count        (cand_count)
  );

  mhv_regs_counter u_result_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (write & (req_addr == WORD_RESULT_COUNT)),
    .event_strobe (result_q),
    .count        (result_count)
  );

  mhv_regs_counter u_hit_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (write & (req_addr == WORD_HIT_COUNT)),
    .event_strobe (result_hit_q),
    .count        (hit_count)
  );

  mhv_regs_counter u_fill_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (write & (req_addr == WORD_FILL_COUNT)),
    .event_strobe (fill_q),
    .count        (fill_count)
  );

  // read data
  always_comb begin
    case (req_addr)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {30'd0, ctrl_q};
      WORD_STATUS: read_value = {17'd0, st_slots_used, 6'd0, st_fill_pending, st_busy};
      WORD_ERR: read_value = {29'd0, err_q};
      WORD_ERR_INFO: read_value = {info_valid_q, 25'd0, info_slot_q};
      WORD_CAND_COUNT: read_value = cand_count;
      WORD_RESULT_COUNT: read_value = result_count;
      WORD_HIT_COUNT: read_value = hit_count;
      WORD_FILL_COUNT: read_value = fill_count;
      default: read_value = 32'd0;
    endcase
  end

  // held for the fabric side, which samples it after the acknowledge
  always_ff @(posedge clk) begin
    if (perform & !req_write) begin
      rdata_q <= read_value;
    end
  end

  assign ack = ack_q;
  assign rdata = rdata_q;

endmodule
