`timescale 1ns / 1ps

module regs_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR = 12'h00C;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h010;
  localparam logic [11:0] ADDR_CAND_COUNT = 12'h014;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_FILL_COUNT = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4D485631;

  logic        clk;
  logic        hclk;
  logic        core_pin_n;
  logic        fabric_pin_n;
  logic        core_sync_n;
  logic [4:0]  stretch_q;
  logic        core_rst_n;
  logic        hrst_n;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        other_wait;

  logic        ev_cand;
  logic        ev_fill;
  logic        ev_fill_bad;
  logic        ev_err_busy;
  logic        ev_err_closed;
  logic [5:0]  ev_err_slot;
  logic        ev_result;
  logic        ev_result_hit;
  logic        st_busy;
  logic        st_fill_pending;
  logic [6:0]  st_slots_used;
  logic        ctrl_cand_en;
  logic        ctrl_fill_en;

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // core reset as the top builds it: synchronizer, then held for 16 cycles
  mhv_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_pin_n),
    .rst_n_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      stretch_q <= 5'd0;
    end else if (!stretch_q[4]) begin
      stretch_q <= stretch_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n & stretch_q[4];
  end

  mhv_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (fabric_pin_n),
    .rst_n_out (hrst_n)
  );

  mhv_regs dut (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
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
    .st_busy         (st_busy),
    .st_fill_pending (st_fill_pending),
    .st_slots_used   (st_slots_used),
    .ctrl_cand_en    (ctrl_cand_en),
    .ctrl_fill_en    (ctrl_fill_en)
  );

  // the core side alone, for the request that a core reset cuts off
  logic        alone_rst_n;
  logic        alone_req;
  logic        alone_ack;
  logic [31:0] alone_rdata;
  logic        alone_cand_en;
  logic        alone_fill_en;

  mhv_regs_core u_alone (
    .clk             (clk),
    .rst_n           (alone_rst_n),
    .req_sync        (alone_req),
    .req_addr        (10'd1),
    .req_write       (1'b1),
    .req_wdata       (32'd0),
    .ack             (alone_ack),
    .rdata           (alone_rdata),
    .ev_cand         (1'b0),
    .ev_fill         (1'b0),
    .ev_fill_bad     (1'b0),
    .ev_err_busy     (1'b0),
    .ev_err_closed   (1'b0),
    .ev_err_slot     (6'd0),
    .ev_result       (1'b0),
    .ev_result_hit   (1'b0),
    .st_busy         (1'b0),
    .st_fill_pending (1'b0),
    .st_slots_used   (7'd0),
    .ctrl_cand_en    (alone_cand_en),
    .ctrl_fill_en    (alone_fill_en)
  );

  task automatic core_side_alone();
    @(negedge clk);
    alone_rst_n = 1'b0;
    alone_req = 1'b1;
    repeat (3) @(negedge clk);
    alone_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (alone_ack !== 1'b0 || alone_cand_en !== 1'b1) fail("core side took a request that it had not seen low");
    alone_req = 1'b0;
    repeat (3) @(negedge clk);
    alone_req = 1'b1;
    repeat (3) @(negedge clk);
    if (alone_ack !== 1'b1 || alone_cand_en !== 1'b0) fail("core side missed a request after seeing it low");
    alone_req = 1'b0;
    repeat (3) @(negedge clk);
    if (alone_ack !== 1'b0) fail("core side held its acknowledge after the request fell");
    alone_rst_n = 1'b0;
    alone_req = 1'b1;
    @(negedge clk);
    alone_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (alone_ack !== 1'b0 || alone_cand_en !== 1'b1) fail("core side took a request held across its reset");
  endtask

  // one counter alone, run past the carry into its upper half
  logic        counter_rst_n;
  logic        counter_clear;
  logic        counter_event;
  logic [31:0] counter_value;

  mhv_regs_counter u_counter_alone (
    .clk          (clk),
    .rst_n        (counter_rst_n),
    .clear        (counter_clear),
    .event_strobe (counter_event),
    .count        (counter_value)
  );

  task automatic counter_alone();
    int expected;
    int highest;
    expected = 0;
    highest = 0;
    @(negedge clk);
    counter_rst_n = 1'b0;
    counter_clear = 1'b0;
    counter_event = 1'b0;
    @(negedge clk);
    counter_rst_n = 1'b1;
    for (int i = 0; i < 67000; i++) begin
      counter_event = (i > 1000) || ($urandom_range(1, 0) != 0);
      counter_clear = (i == 300) || (i == 301) || (i == 66900);
      @(negedge clk);
      expected = (counter_clear ? 0 : expected) + (counter_event ? 1 : 0);
      if (expected > highest) highest = expected;
      if (counter_value !== expected) begin
        fail($sformatf("counter %h expected %h", counter_value, expected));
        break;
      end
    end
    if (highest < 32'h10000) fail("counter run too short to carry");
    counter_event = 1'b0;
    counter_clear = 1'b0;
  endtask

  // the bus: this slave alone, or another slave's data phase with wait states
  assign hready = hreadyout & !other_wait;

  int errors;
  int accesses;
  int okays;
  int error_responses;
  int fabric_reset_accesses;
  int core_reset_accesses;
  int core_single_waits;
  int held_okays;
  int held_errors;
  int first_edge_takes;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) $display("ERROR %0t: %s", $time, message);
  endtask

  // core reset edges, counted in hclk edges from the fall of the registers' reset, one clk cycle after E0, and from the
  // reopening of the ports
  logic core_down;
  time  core_fall_time;
  time  core_rise_time;
  int   core_edges;
  int   open_edges;

  initial begin
    core_down = 1'b1;
    core_fall_time = 0;
    core_rise_time = 0;
    core_edges = 0;
    open_edges = 0;
  end

  always @(negedge core_rst_n) begin
    core_down = 1'b1;
    core_fall_time = $time;
    core_edges = 0;
  end

  always @(posedge core_rst_n) begin
    core_down = 1'b0;
    core_rise_time = $time;
    open_edges = 0;
  end

  // requests passed to the core
  int launches;

  initial launches = 0;

  always @(posedge dut.req) begin
    launches++;
    if (dut.u_req_sync.first_q !== 1'b0 || dut.u_req_sync.second_q !== 1'b0 || dut.u_core.ack_q !== 1'b0)
      fail("request raised while the core side still holds the previous one");
  end

  // bus monitor
  // Every data phase is judged by the edge at which its address phase was taken, against the fabric reset (the
  // synchronized one and the hresetn pin) and the core reset. Edge numbers after a pin change start at one.
  int   edge_count;
  int   fall_edge;
  int   rise_edge;
  logic pin_last;
  logic reset_last;
  logic last_ready;
  logic last_resp;

  logic phase_open;
  time  phase_take_time;
  logic [11:0] phase_addr;
  logic phase_legal;
  logic phase_in_reset;
  int   phase_after_rise;
  logic phase_cut;
  int   phase_core_state;
  int   phase_core_edges;
  int   phase_waits;
  logic phase_error_seen;
  int   phase_launches;

  localparam int CORE_UP = 0;
  localparam int CORE_DOWN = 1;
  localparam int CORE_REOPENING = 2;

  initial begin
    edge_count = 0;
    fall_edge = 0;
    rise_edge = 0;
    pin_last = 1'b0;
    reset_last = 1'b1;
    last_ready = 1'b1;
    last_resp = 1'b0;
    phase_open = 1'b0;
    phase_cut = 1'b0;
    phase_in_reset = 1'b0;
    phase_after_rise = 0;
  end

  task automatic judge_phase();
    logic response;
    response = hresp;
    if (phase_in_reset) begin
      if (!response) fail("access taken in the synchronized fabric reset ended with OKAY");
      if (launches != phase_launches) fail("access taken in the synchronized fabric reset was passed to the core");
    end else if (phase_after_rise == 1 || phase_after_rise == 2) begin
      if (!response)
        fail($sformatf("access taken at edge %0d after hresetn rose ended with OKAY%s", phase_after_rise,
                       phase_cut ? " (the synchronized reset cut it)" : ""));
    end else if (phase_cut) begin
      if (response) fail("access cut by the fabric reset ended with ERROR");
      if (edge_count > fall_edge + 3)
        fail($sformatf("access cut by the fabric reset ended at edge %0d after hresetn fell",
                       edge_count - fall_edge + 1));
    end else if (phase_core_state == CORE_DOWN) begin
      if (!response) fail("access taken in the core reset ended with OKAY");
      if (phase_core_edges > 3 && phase_waits != 1)
        fail($sformatf("access taken at edge %0d of the core reset got %0d wait states before its ERROR",
                       phase_core_edges, phase_waits));
      if (phase_core_edges > 3) core_single_waits++;
      core_reset_accesses++;
    end else if (core_fall_time > phase_take_time) begin
      if (!response && (!core_down || core_edges > 3))
        fail($sformatf("access in progress at a core reset ended with OKAY at edge %0d after the registers' reset",
                       core_edges));
    end else if (!phase_legal) begin
      if (!response) fail("illegal access ended with OKAY");
    end else if (phase_after_rise == 3 || phase_core_state == CORE_REOPENING) begin
      // either outcome
    end else if (response) begin
      fail($sformatf("legal access to %h ended with ERROR", phase_addr));
    end
  endtask

  always @(posedge hclk) begin : monitor
    logic srst;
    logic open_before;
    edge_count++;
    srst = hrst_n === 1'b0;
    if (fabric_pin_n === 1'b0 && pin_last) fall_edge = edge_count;
    if (fabric_pin_n === 1'b1 && !pin_last) rise_edge = edge_count;
    if (core_down && $time > core_fall_time) core_edges++;
    if (!core_down && $time > core_rise_time) open_edges++;
    open_before = phase_open;

    if (edge_count > 5) begin
      // response shape
      if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp unknown");
      if (hresp && !last_resp && hreadyout) fail("ERROR response without its first cycle");
      if (last_resp && !last_ready && !(hresp && hreadyout) && !(phase_cut && reset_last))
        fail("ERROR response without its second cycle");
      if (reset_last && !open_before && !(hreadyout && !hresp)) fail("bus not idle OKAY in the fabric reset");

      // data phase
      if (phase_open) begin
        if (!hready && !hresp && !phase_error_seen) phase_waits++;
        if (hresp) phase_error_seen = 1'b1;
        if (hready) begin
          judge_phase();
          phase_open = 1'b0;
        end
      end

      // address phase
      if (hsel && hready && htrans[1]) begin
        phase_open = 1'b1;
        phase_take_time = $time;
        phase_addr = haddr;
        phase_legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
        phase_in_reset = srst;
        phase_after_rise = (fabric_pin_n === 1'b1 && rise_edge > fall_edge) ? edge_count - rise_edge + 1 : 0;
        phase_cut = 1'b0;
        phase_core_edges = core_edges;
        if (core_down && $time > core_fall_time) phase_core_state = CORE_DOWN;
        else if (!core_down && open_edges <= 3) phase_core_state = CORE_REOPENING;
        else phase_core_state = CORE_UP;
        phase_waits = 0;
        phase_error_seen = 1'b0;
        phase_launches = launches;
        if (srst) fabric_reset_accesses++;
        if (phase_after_rise == 1) first_edge_takes++;
      end else if (phase_open && srst && !phase_in_reset && !phase_cut) begin
        phase_cut = 1'b1;
      end
    end

    pin_last = fabric_pin_n === 1'b1;
    reset_last = srst;
    last_ready = hreadyout;
    last_resp = hresp;
  end

  // bus master
  logic       last_cut;
  logic       last_in_reset;
  int         last_after_rise;
  time        ready_time;

  initial ready_time = 0;

  task automatic bus_idle();
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
  endtask

  task automatic address_phase(input logic write, input logic [11:0] addr, input logic [2:0] size);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
  endtask

  // data phase of the address phase taken at the last edge, up to its last cycle
  task automatic data_phase(input logic write, input logic [31:0] data, output logic response,
                            output logic [31:0] read_data);
    #0.2;
    bus_idle();
    hwdata = write ? data : $urandom;
    while (hready !== 1'b1) begin
      @(posedge hclk);
      #0.2;
    end
    response = hresp;
    read_data = hrdata;
    last_cut = phase_cut;
    last_in_reset = phase_in_reset;
    last_after_rise = phase_after_rise;
    ready_time = $time;
    accesses++;
    if (response) error_responses++;
    else okays++;
  endtask

  // the next address phase goes out in the last cycle of the previous data phase when called at once
  task automatic access(input logic write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data,
                        output logic response, output logic [31:0] read_data);
    if ($time != ready_time) begin
      @(posedge hclk);
      #0.2;
    end
    address_phase(write, addr, size);
    do @(posedge hclk); while (!hready);
    data_phase(write, data, response, read_data);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic response;
    logic [31:0] data;
    access(1'b0, addr, 3'b010, 32'd0, response, data);
    if (response) fail($sformatf("read of %h gave ERROR", addr));
    else if (data !== expected) fail($sformatf("read of %h gave %h, expected %h", addr, data, expected));
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    logic response;
    logic [31:0] read_data;
    access(1'b1, addr, 3'b010, data, response, read_data);
    if (response) fail($sformatf("write of %h gave ERROR", addr));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    logic response;
    logic [31:0] data;
    access(write, addr, size, 32'h0, response, data);
    if (!response) fail($sformatf("access to %h size %0d gave OKAY", addr, size));
  endtask

  // reads of CTRL until one is performed, with no fabric reset cutting it
  task automatic read_ctrl_settled(output logic [31:0] value);
    logic response;
    int tries;
    tries = 0;
    do begin
      access(1'b0, ADDR_CTRL, 3'b010, 32'd0, response, value);
      tries++;
    end while ((response || last_cut) && tries < 50);
    if (response || last_cut) fail("no read of CTRL performed in 50 tries");
    if (value[31:2] !== 30'd0) fail($sformatf("CTRL upper bits %h", value));
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk);
  endtask

  // events, driven away from the core edge
  task automatic pulse(input int kind, input int slot);
    @(negedge clk);
    ev_cand = (kind == 0);
    ev_fill = (kind == 1);
    ev_fill_bad = (kind == 2);
    ev_err_busy = (kind == 3);
    ev_err_closed = (kind == 4);
    ev_result = (kind == 5) || (kind == 6);
    ev_result_hit = (kind == 6);
    ev_err_slot = slot[5:0];
    @(negedge clk);
    ev_cand = 1'b0;
    ev_fill = 1'b0;
    ev_fill_bad = 1'b0;
    ev_err_busy = 1'b0;
    ev_err_closed = 1'b0;
    ev_result = 1'b0;
    ev_result_hit = 1'b0;
    ev_err_slot = $urandom;
  endtask

  task automatic core_reset_now();
    @(negedge clk);
    core_pin_n = 1'b0;
    @(negedge clk);
    core_pin_n = 1'b1;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    repeat (4) @(posedge hclk);
  endtask

  // register model for the event tests
  int          count_cand;
  int          count_result;
  int          count_hit;
  int          count_fill;
  logic [2:0]  model_err;
  logic        model_info_valid;
  logic [5:0]  model_info_slot;
  logic [1:0]  model_ctrl;

  task automatic model_clear();
    count_cand = 0;
    count_result = 0;
    count_hit = 0;
    count_fill = 0;
    model_err = 3'd0;
    model_info_valid = 1'b0;
    model_info_slot = 6'd0;
    model_ctrl = 2'b11;
  endtask

  task automatic model_event(input int kind, input int slot);
    case (kind)
      0: count_cand++;
      1: count_fill++;
      2: model_err[2] = 1'b1;
      3: model_err[0] = 1'b1;
      4: model_err[1] = 1'b1;
      5: count_result++;
      default: begin
        count_result++;
        count_hit++;
      end
    endcase
    if ((kind == 3 || kind == 4) && !model_info_valid) begin
      model_info_valid = 1'b1;
      model_info_slot = slot[5:0];
    end
  endtask

  task automatic check_all_registers();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, {30'd0, model_ctrl});
    read_expect(ADDR_ERR, {29'd0, model_err});
    read_expect(ADDR_ERR_INFO, {model_info_valid, 25'd0, model_info_slot});
    read_expect(ADDR_CAND_COUNT, count_cand);
    read_expect(ADDR_RESULT_COUNT, count_result);
    read_expect(ADDR_HIT_COUNT, count_hit);
    read_expect(ADDR_FILL_COUNT, count_fill);
    if (ctrl_cand_en !== model_ctrl[0] || ctrl_fill_en !== model_ctrl[1]) fail("control outputs differ from CTRL");
  endtask

  // CTRL values that a sequence may leave, one bit per value
  logic [3:0] ctrl_allowed;

  task automatic check_ctrl(input string where);
    logic [31:0] value;
    read_ctrl_settled(value);
    if (!ctrl_allowed[value[1:0]]) fail($sformatf("CTRL %h after %s", value, where));
    model_ctrl = value[1:0];
  endtask

  // a write or read with a fabric reset pulse starting a given number of hclk cycles after its address phase,
  // and accesses during the reset when asked
  task automatic fabric_reset_during(input logic write, input int delay, input int length, input logic access_in_reset);
    logic response;
    logic [31:0] data;
    logic [1:0] old_value;
    logic [1:0] new_value;
    logic [1:0] reset_value;
    old_value = model_ctrl;
    new_value = ~old_value;
    reset_value = old_value ^ 2'b01;
    ctrl_allowed = 4'd0;
    ctrl_allowed[old_value] = 1'b1;
    fork
      begin
        access(write, write ? ADDR_CTRL : ADDR_ID, 3'b010, {30'd0, new_value}, response, data);
        if (write) begin
          ctrl_allowed[old_value] = response || last_cut;
          ctrl_allowed[new_value] = !response;
        end
        if (!write && !response && !last_cut && data !== ID_VALUE)
          fail("read before a fabric reset returned wrong data");
        while (access_in_reset && (fabric_pin_n === 1'b0 || hrst_n === 1'b0)) begin
          access(1'b0, ADDR_ID, 3'b010, 32'd0, response, data);
          if (!response && !last_cut && data !== ID_VALUE) fail("read near a fabric reset returned wrong data");
          access(1'b1, ADDR_CTRL, 3'b010, {30'd0, reset_value}, response, data);
          if (!last_in_reset) ctrl_allowed[reset_value] = 1'b1;
        end
        for (int i = 0; i < 3; i++) begin
          access(1'b0, ADDR_CTRL, 3'b010, 32'd0, response, data);
          if (!response && !last_cut && (data[31:2] !== 30'd0 || !ctrl_allowed[data[1:0]]))
            fail($sformatf("read of CTRL after a fabric reset gave %h", data));
        end
      end
      begin
        @(posedge hclk);
        repeat (delay) @(posedge hclk);
        #0.3;
        fabric_pin_n = 1'b0;
        repeat (length) @(posedge hclk);
        #0.3;
        fabric_pin_n = 1'b1;
      end
    join
    check_ctrl("a fabric reset");
    read_expect(ADDR_ID, ID_VALUE);
  endtask

  // a master that drops its transfer at the fabric reset and puts the next one on the bus as soon as hresetn rises,
  // while the slave may still be ending the dropped one
  task automatic abandon_then_write(input int delay, input int length);
    logic response;
    logic [31:0] read_data;
    write_okay(ADDR_CTRL, 32'd3);
    @(posedge hclk);
    #0.2;
    address_phase(1'b1, ADDR_CTRL, 3'b010);
    do @(posedge hclk); while (!hready);
    #0.2;
    bus_idle();
    hwdata = 32'd1;
    repeat (delay) @(posedge hclk);
    #0.3;
    fabric_pin_n = 1'b0;
    repeat (length) @(posedge hclk);
    #0.3;
    fabric_pin_n = 1'b1;
    address_phase(1'b1, ADDR_CTRL, 3'b010);
    do @(posedge hclk); while (!hready);
    data_phase(1'b1, 32'd2, response, read_data);
    ctrl_allowed = 4'b1010;
    if (!response && !last_cut) ctrl_allowed = 4'b0100;
    if (last_cut) ctrl_allowed = 4'b1110;
    check_ctrl($sformatf("a write taken at edge %0d after hresetn rose, %s", last_after_rise,
                         response ? "ERROR" : "OKAY"));
  endtask

  // an address phase that waits behind another slave's wait states while a fabric reset comes and goes
  task automatic held_address(input logic write, input logic after_rise, input int wait_cycles, input int length);
    logic response;
    logic [31:0] read_data;
    logic [1:0] old_value;
    logic [1:0] new_value;
    logic placed;
    old_value = model_ctrl;
    new_value = ~old_value;
    @(posedge hclk);
    #0.2;
    other_wait = 1'b1;
    placed = !after_rise;
    if (placed) address_phase(write, write ? ADDR_CTRL : ADDR_ID, 3'b010);
    fork
      begin
        @(posedge hclk);
        #0.3;
        fabric_pin_n = 1'b0;
        repeat (length) @(posedge hclk);
        #0.3;
        fabric_pin_n = 1'b1;
        if (!placed) address_phase(write, write ? ADDR_CTRL : ADDR_ID, 3'b010);
        placed = 1'b1;
      end
      begin
        repeat (wait_cycles) @(posedge hclk);
        #0.2;
        other_wait = 1'b0;
      end
      begin
        wait (placed);
        do @(posedge hclk); while (!hready);
        data_phase(write, {30'd0, new_value}, response, read_data);
      end
    join
    if (!response && !last_cut) begin
      held_okays++;
      if (!write && read_data !== ID_VALUE) fail($sformatf("held read of ID gave %h", read_data));
    end else if (response) begin
      held_errors++;
    end
    ctrl_allowed = 4'd0;
    ctrl_allowed[old_value] = response || last_cut || !write;
    ctrl_allowed[new_value] = write && !response;
    check_ctrl($sformatf("a held %s taken at edge %0d after hresetn rose, %s", write ? "write" : "read",
                         last_after_rise, response ? "ERROR" : "OKAY"));
    read_expect(ADDR_ID, ID_VALUE);
  endtask

  // a write or read with a core reset pulse a given number of core cycles after its address phase
  task automatic core_reset_during(input logic write, input int delay);
    logic response;
    logic [31:0] data;
    logic done;
    logic [31:0] read_data;
    write_okay(ADDR_CTRL, 32'd2);
    model_ctrl = 2'b10;
    fork
      begin
        access(write, write ? ADDR_CTRL : ADDR_ID, 3'b010, 32'd1, response, data);
        if (!response && !write && data !== ID_VALUE) fail("read cut by a core reset returned wrong data");
      end
      begin
        @(posedge hclk);
        repeat (delay) @(posedge clk);
        #0.2;
        core_pin_n = 1'b0;
        @(posedge clk);
        #0.2;
        core_pin_n = 1'b1;
        wait (core_rst_n === 1'b0);
      end
    join

    // reads until one is performed after the ports reopened
    done = 1'b0;
    while (!done) begin
      access(1'b0, ADDR_CTRL, 3'b010, 32'd0, response, read_data);
      if (!response) begin
        if (!core_down && core_rise_time < phase_take_time) begin
          done = 1'b1;
          if (read_data !== 32'd3) fail($sformatf("read after a core reset gave %h", read_data));
        end else if (read_data !== 32'd2 && !(write && read_data === 32'd1) && read_data !== 32'd3) begin
          fail($sformatf("read around a core reset gave %h", read_data));
        end
      end
    end
    model_ctrl = 2'b11;
    read_expect(ADDR_ID, ID_VALUE);
  endtask

  task automatic release_resets();
    repeat (6) @(posedge hclk);
    expect_error(1'b0, ADDR_ID, 3'b010);
    expect_error(1'b1, ADDR_CTRL, 3'b010);
    #3.1;
    core_pin_n = 1'b1;
    #1.7;
    fabric_pin_n = 1'b1;
    wait (core_rst_n === 1'b1);
    wait (hrst_n === 1'b1);
    repeat (4) @(posedge hclk);
  endtask

  task automatic registers_and_events();
    int kind;
    int slot;
    logic [2:0] clear_bits;
    logic response;
    logic [31:0] data;

    core_side_alone();
    counter_alone();

    // registers
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, 32'd3);
    read_expect(ADDR_STATUS, 32'd0);
    read_expect(12'h024, 32'd0);
    read_expect(12'hFFC, 32'd0);
    read_expect(12'h100, 32'd0);
    write_okay(ADDR_CTRL, 32'hFFFF_FFFC);
    model_ctrl = 2'b00;
    read_expect(ADDR_CTRL, 32'd0);
    if (ctrl_cand_en !== 1'b0 || ctrl_fill_en !== 1'b0) fail("CTRL write did not reach the outputs");
    write_okay(ADDR_CTRL, 32'd2);
    model_ctrl = 2'b10;
    write_okay(12'h024, 32'hFFFF_FFFF);
    write_okay(ADDR_ID, 32'd0);
    write_okay(ADDR_STATUS, 32'hFFFF_FFFF);
    write_okay(ADDR_ERR_INFO, 32'hFFFF_FFFF);
    check_all_registers();
    st_busy = 1'b1;
    st_fill_pending = 1'b1;
    st_slots_used = 7'd64;
    read_expect(ADDR_STATUS, 32'h0000_4003);
    st_busy = 1'b0;
    st_fill_pending = 1'b0;
    st_slots_used = 7'd37;
    read_expect(ADDR_STATUS, 32'h0000_2500);

    // a sequential transfer is taken like a non-sequential one, idle and busy are no transfers
    @(posedge hclk);
    #0.2;
    address_phase(1'b0, ADDR_ID, 3'b010);
    htrans = 2'b11;
    do @(posedge hclk); while (!hready);
    data_phase(1'b0, 32'd0, response, data);
    if (response || data !== ID_VALUE) fail($sformatf("sequential read of ID gave %b %h", response, data));
    for (int kind_of_idle = 0; kind_of_idle < 2; kind_of_idle++) begin
      @(posedge hclk);
      #0.2;
      address_phase(1'b1, ADDR_CTRL, 3'b010);
      htrans = kind_of_idle[1:0];
      hwdata = 32'd1;
      repeat (12) begin
        @(posedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("slave answered an idle or busy transfer");
      end
      #0.2;
      bus_idle();
    end
    read_expect(ADDR_CTRL, {30'd0, model_ctrl});

    // illegal sizes and alignments end with ERROR and do nothing
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, ADDR_CTRL, size[2:0]);
        expect_error(1'b0, ADDR_ID, size[2:0]);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, ADDR_CTRL + offset[11:0], 3'b010);
      expect_error(1'b0, ADDR_ID + offset[11:0], 3'b010);
    end
    check_all_registers();

    // back-to-back accesses, with the next address phase in the completing cycle
    for (int i = 0; i < 20; i++) begin
      model_ctrl = $urandom;
      write_okay(ADDR_CTRL, {30'd0, model_ctrl});
      read_expect(ADDR_CTRL, {30'd0, model_ctrl});
    end

    // events, counters and the error record
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 60; i++) begin
        kind = $urandom_range(6, 0);
        slot = $urandom_range(63, 0);
        pulse(kind, slot);
        model_event(kind, slot);
        if ($urandom_range(3, 0) == 0) wait_core($urandom_range(3, 1));
      end
      wait_core(4);
      check_all_registers();
      clear_bits = $urandom;
      write_okay(ADDR_ERR, {29'h1FFF_FFFF, clear_bits});
      model_err = model_err & ~clear_bits;
      if (model_err == 3'd0) begin
        model_info_valid = 1'b0;
        model_info_slot = 6'd0;
      end
      if ($urandom_range(1, 0) == 0) begin
        write_okay(ADDR_CAND_COUNT, $urandom);
        count_cand = 0;
      end
      if ($urandom_range(1, 0) == 0) begin
        write_okay(ADDR_RESULT_COUNT, 32'd0);
        count_result = 0;
      end
      if ($urandom_range(1, 0) == 0) begin
        write_okay(ADDR_HIT_COUNT, $urandom);
        count_hit = 0;
      end
      if ($urandom_range(1, 0) == 0) begin
        write_okay(ADDR_FILL_COUNT, $urandom);
        count_fill = 0;
      end
      check_all_registers();
    end

    // an event in the cycle that a clearing write is performed is kept
    write_okay(ADDR_ERR, 32'd7);
    pulse(0, 0);
    pulse(0, 0);
    pulse(3, 9);
    wait_core(4);
    read_expect(ADDR_ERR_INFO, {1'b1, 25'd0, 6'd9});
    fork
      write_okay(ADDR_CAND_COUNT, 32'd0);
      begin
        @(posedge dut.u_req_sync.first_q);
        @(negedge clk);
        ev_cand = 1'b1;
        @(negedge clk);
        ev_cand = 1'b0;
      end
    join
    read_expect(ADDR_CAND_COUNT, 32'd1);
    fork
      write_okay(ADDR_ERR, 32'd1);
      begin
        @(posedge dut.u_req_sync.first_q);
        @(negedge clk);
        ev_err_busy = 1'b1;
        ev_err_slot = 6'd33;
        @(negedge clk);
        ev_err_busy = 1'b0;
      end
    join
    read_expect(ADDR_ERR, 32'd1);
    read_expect(ADDR_ERR_INFO, {1'b1, 25'd0, 6'd33});
    write_okay(ADDR_ERR, 32'd7);
    read_expect(ADDR_ERR_INFO, 32'd0);

    // core reset clears the registers
    pulse(0, 0);
    pulse(4, 12);
    core_reset_now();
    model_clear();
    check_all_registers();
  endtask

  // fabric reset at every step of an access, hresetn low for the given number of hclk edges
  task automatic fabric_resets(input int length);
    for (int delay = 0; delay < 14; delay++) begin
      fabric_reset_during(1'b1, delay, length, 1'b0);
      fabric_reset_during(1'b0, delay, length, 1'b0);
    end
    for (int delay = 0; delay < 12; delay++) abandon_then_write(delay, length);
    for (int wait_cycles = 2; wait_cycles < 14; wait_cycles++) begin
      held_address(1'b0, 1'b0, wait_cycles, length);
      held_address(1'b1, 1'b0, wait_cycles, length);
      held_address(1'b0, 1'b1, wait_cycles + length - 1, length);
      held_address(1'b1, 1'b1, wait_cycles + length - 1, length);
    end
  endtask

  // accesses during a longer fabric reset
  task automatic fabric_resets_with_access();
    for (int delay = 0; delay < 14; delay++) begin
      fabric_reset_during(1'b1, delay, 5, 1'b1);
      fabric_reset_during(1'b0, delay, 7, 1'b1);
    end
  endtask

  string test_name;
  int seed;
  logic response;
  logic [31:0] data;
  logic passed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "main";
    errors = 0;
    core_reset_accesses = 0;
    core_single_waits = 0;
    fabric_reset_accesses = 0;
    held_okays = 0;
    held_errors = 0;
    first_edge_takes = 0;
    accesses = 0;
    okays = 0;
    error_responses = 0;
    bus_idle();
    other_wait = 1'b0;
    hwdata = 32'd0;
    ev_cand = 1'b0;
    ev_fill = 1'b0;
    ev_fill_bad = 1'b0;
    ev_err_busy = 1'b0;
    ev_err_closed = 1'b0;
    ev_err_slot = 6'd0;
    ev_result = 1'b0;
    ev_result_hit = 1'b0;
    st_busy = 1'b0;
    st_fill_pending = 1'b0;
    st_slots_used = 7'd0;
    core_pin_n = 1'b0;
    fabric_pin_n = 1'b0;
    alone_rst_n = 1'b0;
    alone_req = 1'b0;
    counter_rst_n = 1'b0;
    counter_clear = 1'b0;
    counter_event = 1'b0;
    model_clear();

    // the bus is answered while both resets are held from power-up
    release_resets();

    if (test_name == "short_fabric_reset") begin
      // hresetn low for three hclk cycles, the shortest allowed
      fabric_resets(3);
      passed = first_edge_takes > 10;
    end else begin
      registers_and_events();

      // two low edges stand for a three-cycle pulse whose fall the synchronizer resolves one edge late
      fabric_resets(2);
      fabric_resets(3);
      fabric_resets_with_access();

      // core reset pulse at every step of a read and a write
      for (int delay = 0; delay < 30; delay++) begin
        core_reset_during(1'b1, delay);
        core_reset_during(1'b0, delay);
      end

      // both resets together, in mid-transfer
      fork
        access(1'b1, ADDR_CTRL, 3'b010, 32'd0, response, data);
        begin
          repeat (3) @(posedge hclk);
          #0.3;
          fabric_pin_n = 1'b0;
          core_pin_n = 1'b0;
          repeat (2) @(posedge hclk);
          #0.3;
          fabric_pin_n = 1'b1;
          core_pin_n = 1'b1;
        end
      join
      wait (core_rst_n === 1'b1);
      wait (hrst_n === 1'b1);
      repeat (12) @(posedge hclk);
      model_clear();
      check_all_registers();
      passed = core_reset_accesses > 40 && core_single_waits > 20 && fabric_reset_accesses > 40 && held_okays > 40 &&
               held_errors > 10;
    end

    $display("regs: %0d accesses, %0d OKAY, %0d ERROR, %0d taken in a core reset, %0d in a fabric reset",
             accesses, okays, error_responses, core_reset_accesses, fabric_reset_accesses);
    $display("regs: held address phases %0d OKAY and %0d ERROR, %0d taken at the first edge after hresetn rose",
             held_okays, held_errors, first_edge_takes);
    if (errors == 0 && passed) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
