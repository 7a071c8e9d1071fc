`define WAIT_CORE(condition, limit, message) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition) && waited < (limit)) begin \
      @(posedge core_clk); \
      waited++; \
    end \
    if (!(condition)) begin \
      fail(message); \
    end \
  end

module cxl_rx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cxl_rx_ref::*;

  localparam int SETTINGS_WAIT = 120;   // core cycles for a ring write to act in the core
  localparam int STATUS_WAIT = 150;     // core cycles for a count to reach the ring copy
  localparam logic [5:0] NODE = 6'h25;

  // CLOCKS
  real core_period = 1.25;
  real ring_period = 10.0;
  real link_period [8] = '{2.000, 2.006, 1.994, 2.010, 1.990, 2.004, 1.996, 2.008};
  real link_phase [8] = '{0.11, 0.83, 1.37, 0.52, 1.71, 0.29, 1.05, 1.49};

  // DUT SIGNALS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ha_req0_valid;
  logic [103:0] ha_req0_data;
  logic         ha_req1_valid;
  logic [103:0] ha_req1_data;
  logic [1:0]   ha_credit_return;
  logic [127:0] ha_trk_occ = '0;
  logic         ha_rx_ready;
  logic [3:0]   ha_rsp_valid [8];
  logic [127:0] ha_rsp_data [8];
  logic         lnk_clk [8] = '{default: 1'b0};
  logic         lnk_rst_n [8] = '{default: 1'b0};
  logic         lnk_flit_valid [8];
  logic [543:0] lnk_flit [8];
  logic [1:0]   lnk_req_credit [8];
  logic         lnk_rx_ready [8];
  logic [3:0]   wdp_valid [8];
  logic [3:0]   wdp_header [8];
  logic [511:0] wdp_data [8];
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [70:0]  scan_in = '0;
  logic [70:0]  scan_out;

  int device_balance [8];
  int scoreboard_errors;
  int ring_errors;

  // BENCH STATE
  string           test_name = "workload";
  int              seed = 1;
  int              bench_errors = 0;
  longint          core_cycle_count = 0;
  real             watchdog_ns = 100000.0;
  longint unsigned state = 64'h1;
  int              port_count = 8;
  int              tracker_count = 16;
  logic [31:0]     limit_shadow [8] = '{default: LIMIT_RESET};
  bit              reader_on = 0;
  bit              reader_running = 0;
  logic [31:0]     reader_last [8] = '{default: '0};
  int              reader_count [8] = '{default: 0};

  // DESIGN
  cxl_rx dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ha_req0_valid      (ha_req0_valid),
    .ha_req0_data       (ha_req0_data),
    .ha_req1_valid      (ha_req1_valid),
    .ha_req1_data       (ha_req1_data),
    .ha_credit_return   (ha_credit_return),
    .ha_trk_occ         (ha_trk_occ),
    .ha_rx_ready        (ha_rx_ready),
    .ha_rsp0_valid      (ha_rsp_valid[0]),
    .ha_rsp0_data       (ha_rsp_data[0]),
    .lnk0_clk           (lnk_clk[0]),
    .lnk0_rst_n         (lnk_rst_n[0]),
    .lnk0_flit_valid    (lnk_flit_valid[0]),
    .lnk0_flit          (lnk_flit[0]),
    .lnk0_req_credit    (lnk_req_credit[0]),
    .lnk0_rx_ready      (lnk_rx_ready[0]),
    .wdp0_valid         (wdp_valid[0]),
    .wdp0_header        (wdp_header[0]),
    .wdp0_data          (wdp_data[0]),
    .ha_rsp1_valid      (ha_rsp_valid[1]),
    .ha_rsp1_data       (ha_rsp_data[1]),
    .lnk1_clk           (lnk_clk[1]),
    .lnk1_rst_n         (lnk_rst_n[1]),
    .lnk1_flit_valid    (lnk_flit_valid[1]),
    .lnk1_flit          (lnk_flit[1]),
    .lnk1_req_credit    (lnk_req_credit[1]),
    .lnk1_rx_ready      (lnk_rx_ready[1]),
    .wdp1_valid         (wdp_valid[1]),
    .wdp1_header        (wdp_header[1]),
    .wdp1_data          (wdp_data[1]),
    .ha_rsp2_valid      (ha_rsp_valid[2]),
    .ha_rsp2_data       (ha_rsp_data[2]),
    .lnk2_clk           (lnk_clk[2]),
    .lnk2_rst_n         (lnk_rst_n[2]),
    .lnk2_flit_valid    (lnk_flit_valid[2]),
    .lnk2_flit          (lnk_flit[2]),
    .lnk2_req_credit    (lnk_req_credit[2]),
    .lnk2_rx_ready      (lnk_rx_ready[2]),
    .wdp2_valid         (wdp_valid[2]),
    .wdp2_header        (wdp_header[2]),
    .wdp2_data          (wdp_data[2]),
    .ha_rsp3_valid      (ha_rsp_valid[3]),
    .ha_rsp3_data       (ha_rsp_data[3]),
    .lnk3_clk           (lnk_clk[3]),
    .lnk3_rst_n         (lnk_rst_n[3]),
    .lnk3_flit_valid    (lnk_flit_valid[3]),
    .lnk3_flit          (lnk_flit[3]),
    .lnk3_req_credit    (lnk_req_credit[3]),
    .lnk3_rx_ready      (lnk_rx_ready[3]),
    .wdp3_valid         (wdp_valid[3]),
    .wdp3_header        (wdp_header[3]),
    .wdp3_data          (wdp_data[3]),
    .ha_rsp4_valid      (ha_rsp_valid[4]),
    .ha_rsp4_data       (ha_rsp_data[4]),
    .lnk4_clk           (lnk_clk[4]),
    .lnk4_rst_n         (lnk_rst_n[4]),
    .lnk4_flit_valid    (lnk_flit_valid[4]),
    .lnk4_flit          (lnk_flit[4]),
    .lnk4_req_credit    (lnk_req_credit[4]),
    .lnk4_rx_ready      (lnk_rx_ready[4]),
    .wdp4_valid         (wdp_valid[4]),
    .wdp4_header        (wdp_header[4]),
    .wdp4_data          (wdp_data[4]),
    .ha_rsp5_valid      (ha_rsp_valid[5]),
    .ha_rsp5_data       (ha_rsp_data[5]),
    .lnk5_clk           (lnk_clk[5]),
    .lnk5_rst_n         (lnk_rst_n[5]),
    .lnk5_flit_valid    (lnk_flit_valid[5]),
    .lnk5_flit          (lnk_flit[5]),
    .lnk5_req_credit    (lnk_req_credit[5]),
    .lnk5_rx_ready      (lnk_rx_ready[5]),
    .wdp5_valid         (wdp_valid[5]),
    .wdp5_header        (wdp_header[5]),
    .wdp5_data          (wdp_data[5]),
    .ha_rsp6_valid      (ha_rsp_valid[6]),
    .ha_rsp6_data       (ha_rsp_data[6]),
    .lnk6_clk           (lnk_clk[6]),
    .lnk6_rst_n         (lnk_rst_n[6]),
    .lnk6_flit_valid    (lnk_flit_valid[6]),
    .lnk6_flit          (lnk_flit[6]),
    .lnk6_req_credit    (lnk_req_credit[6]),
    .lnk6_rx_ready      (lnk_rx_ready[6]),
    .wdp6_valid         (wdp_valid[6]),
    .wdp6_header        (wdp_header[6]),
    .wdp6_data          (wdp_data[6]),
    .ha_rsp7_valid      (ha_rsp_valid[7]),
    .ha_rsp7_data       (ha_rsp_data[7]),
    .lnk7_clk           (lnk_clk[7]),
    .lnk7_rst_n         (lnk_rst_n[7]),
    .lnk7_flit_valid    (lnk_flit_valid[7]),
    .lnk7_flit          (lnk_flit[7]),
    .lnk7_req_credit    (lnk_req_credit[7]),
    .lnk7_rx_ready      (lnk_rx_ready[7]),
    .wdp7_valid         (wdp_valid[7]),
    .wdp7_header        (wdp_header[7]),
    .wdp7_data          (wdp_data[7]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_node_id       (NODE),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // MODELS
  for (genvar p = 0; p < 8; p++) begin : gen_port
    cxl_rx_tb_device #(.PORT(p)) u_device (
      .clk        (lnk_clk[p]),
      .rx_ready   (lnk_rx_ready[p]),
      .req_credit (lnk_req_credit[p]),
      .flit_valid (lnk_flit_valid[p]),
      .flit       (lnk_flit[p]),
      .balance    (device_balance[p])
    );

    initial begin
      #(link_phase[p]);
      forever begin
        #(link_period[p] / 2.0);
        lnk_clk[p] = ~lnk_clk[p];
      end
    end
  end

  cxl_rx_tb_home_agent u_home_agent (
    .clk           (core_clk),
    .rx_ready      (ha_rx_ready),
    .req0_valid    (ha_req0_valid),
    .req1_valid    (ha_req1_valid),
    .credit_return (ha_credit_return)
  );

  cxl_rx_tb_ring_master u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .node_id   (NODE),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .errors    (ring_errors)
  );

  cxl_rx_tb_scoreboard u_scoreboard (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ha_req0_valid    (ha_req0_valid),
    .ha_req0_data     (ha_req0_data),
    .ha_req1_valid    (ha_req1_valid),
    .ha_req1_data     (ha_req1_data),
    .ha_credit_return (ha_credit_return),
    .ha_rx_ready      (ha_rx_ready),
    .ha_rsp_valid     (ha_rsp_valid),
    .ha_rsp_data      (ha_rsp_data),
    .lnk_clk          (lnk_clk),
    .lnk_rst_n        (lnk_rst_n),
    .lnk_flit_valid   (lnk_flit_valid),
    .lnk_flit         (lnk_flit),
    .lnk_req_credit   (lnk_req_credit),
    .lnk_rx_ready     (lnk_rx_ready),
    .wdp_valid        (wdp_valid),
    .wdp_header       (wdp_header),
    .wdp_data         (wdp_data),
    .device_balance   (device_balance),
    .errors           (scoreboard_errors)
  );

  // CORE AND RING CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle_count++;
  end

  // GENERAL HELPERS
  function automatic void fail(input string reason);
    $display("BENCH FAIL %0d ps: %s", longint'($realtime * 1000.0), reason);
    bench_errors++;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // One branch a port, since an event control on lnk_clk[p] with p an argument wakes every
  // concurrent caller on the last caller's port in Verilator.
  task automatic link_cycles(input int p, input int count);
    repeat (count) begin
      case (p)
        0: @(posedge lnk_clk[0]);
        1: @(posedge lnk_clk[1]);
        2: @(posedge lnk_clk[2]);
        3: @(posedge lnk_clk[3]);
        4: @(posedge lnk_clk[4]);
        5: @(posedge lnk_clk[5]);
        6: @(posedge lnk_clk[6]);
        default: @(posedge lnk_clk[7]);
      endcase
    end
  endtask

  function automatic int pick(input int limit);
    return random_below(state, limit);
  endfunction

  function automatic int ready_ports();
    int count;
    count = 0;
    for (int p = 0; p < port_count; p++) begin
      count += int'(lnk_rx_ready[p]);
    end
    return count;
  endfunction

  // DEVICE HELPERS
  function automatic flit_t make_flit(input logic [2:0] t0, input logic [2:0] t1, input logic [2:0] t2,
                                      input logic [2:0] t3);
    return cxl_rx_stimulus::make_flit(state, t0, t1, t2, t3);
  endfunction

  function automatic flit_t request_flit(input int count);
    return cxl_rx_stimulus::request_flit(state, count);
  endfunction

  task automatic send(input int p, input flit_t value, input bit force_send = 0, input bit ignore_credit = 0,
                      input int idle_before = 0);
    cxl_rx_stimulus::directed[p].push_back(cxl_rx_stimulus::directed_entry(value, force_send, ignore_credit,
                                                                            idle_before));
  endtask

  task automatic traffic(input int p, input bit on, input int flits = 60, input int requests = 40,
                         input int responses = 25, input int data = 20, input bit greedy = 0,
                         input int no_credit = 0);
    cxl_rx_stimulus::traffic[p] = cxl_rx_stimulus::traffic_setting(on, flits, requests, responses, data, greedy,
                                                                   no_credit);
  endtask

  task automatic all_traffic(input bit on, input int flits = 60, input int requests = 40, input int responses = 25,
                             input int data = 20, input bit greedy = 0);
    for (int p = 0; p < port_count; p++) begin
      traffic(p, on, flits, requests, responses, data, greedy, 0);
    end
  endtask

  task automatic clear_device(input int p);
    cxl_rx_stimulus::directed[p].delete();
  endtask

  function automatic int device_pending(input int p);
    return cxl_rx_stimulus::directed[p].size();
  endfunction

  function automatic int directed_pending();
    int count;
    count = 0;
    for (int p = 0; p < port_count; p++) begin
      count += device_pending(p);
    end
    return count;
  endfunction

  // Requests in flits of one to four, each flit sent once its credits are there
  task automatic send_requests(input int p, input int count);
    int size;
    while (count > 0) begin
      size = 1 + pick(4);
      if (size > count) begin
        size = count;
      end
      send(p, request_flit(size));
      count -= size;
    end
  endtask

  task automatic wait_issued(input int p, input int target, input int limit, input string what);
    `WAIT_CORE(u_scoreboard.issued[p] >= target, limit, $sformatf("%s: port %0d issued %0d of %0d requests", what, p,
                                                                   u_scoreboard.issued[p], target))
  endtask

  // Spend a port's credits with requests until it holds none
  task automatic spend_credits(input int p);
    for (int round = 0; round < 6; round++) begin
      core_cycles(40);
      while (device_balance[p] > 0) begin
        send(p, request_flit(device_balance[p] > 4 ? 4 : device_balance[p]));
        `WAIT_CORE(device_pending(p) == 0, 200, $sformatf("port %0d could not spend its credits", p))
      end
    end
    if (device_balance[p] != 0) begin
      fail($sformatf("port %0d still receives credits after its limit stopped them", p));
    end
  endtask

  // Spend every port's credits in parallel until none holds any
  task automatic spend_all_credits();
    int held;
    for (int round = 0; round < 8; round++) begin
      core_cycles(40);
      held = 0;
      for (int p = 0; p < port_count; p++) begin
        held += device_balance[p];
        if (device_balance[p] > 0 && device_pending(p) == 0) begin
          send_requests(p, device_balance[p]);
        end
      end
      `WAIT_CORE(directed_pending() == 0, 400, "credits could not be spent")
      if (held == 0 && round > 0) begin
        break;
      end
    end
    for (int p = 0; p < port_count; p++) begin
      if (device_balance[p] != 0) begin
        fail($sformatf("port %0d still receives credits after its limit stopped them", p));
      end
    end
  endtask

  // RING HELPERS
  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    bit ok;
    u_ring.access(1'b0, address, 32'h0, value, ok);
    if (!ok) begin
      fail($sformatf("ring read of %h got no answer", address));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [31:0] mask;
    bit          ok;
    u_ring.access(1'b1, address, data, value, ok);
    mask = register_mask(address);
    if (!ok) begin
      fail($sformatf("ring write of %h got no answer", address));
    end else if ((address >= ADDRESS_LIMIT && address < ADDRESS_LIMIT + 8) || address == ADDRESS_INJECT) begin
      if ((value & mask) != (data & mask)) begin
        fail($sformatf("write of %h to %h answered %h", data, address, value));
      end
    end
    if (address >= ADDRESS_LIMIT && address < ADDRESS_LIMIT + 8) begin
      limit_shadow[address - ADDRESS_LIMIT] = data & mask;
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [31:0] mask;
    ring_read(address, value);
    mask = register_mask(address);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic set_limit(input int p, input int queue_limit, input int tracker_limit);
    ring_write(ADDRESS_LIMIT + 8'(p), limit_value(queue_limit, tracker_limit));
  endtask

  task automatic restore_limits();
    bit changed;
    changed = 0;
    for (int p = 0; p < port_count; p++) begin
      if (limit_shadow[p] != LIMIT_RESET) begin
        ring_write(ADDRESS_LIMIT + 8'(p), LIMIT_RESET);
        changed = 1;
      end
    end
    if (changed) begin
      core_cycles(SETTINGS_WAIT);
    end
  endtask

  task automatic set_occupancy(input int tracker, input int value);
    @(negedge core_clk);
    ha_trk_occ[8 * tracker +: 8] = 8'(value);
  endtask

  function automatic int tracker_sum(input int p);
    return int'(ha_trk_occ[16 * p +: 8]) + int'(ha_trk_occ[16 * p + 8 +: 8]);
  endfunction

  // Arm one injection and let it reach the core
  task automatic arm_injection(input int mode, input int position);
    ring_write(ADDRESS_INJECT, {17'd0, 7'(position), 6'd0, 2'(mode)});
    core_cycles(SETTINGS_WAIT);
  endtask

  // RESETS
  task automatic reset_core(input int cycles);
    @(posedge core_clk);
    #(0.31 * core_period);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #(0.43 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_link_begin(input int p, input real phase = 0.29);
    #(phase * link_period[p]);
    lnk_rst_n[p] = 1'b0;
  endtask

  task automatic reset_link_end(input int p, input int cycles);
    #(real'(cycles) * link_period[p]);
    lnk_rst_n[p] = 1'b1;
  endtask

  task automatic reset_ring(input int cycles);
    @(posedge ring_clk);
    #(0.3 * ring_period);
    ring_rst_n = 1'b0;
    ring_cycles(cycles);
    #(0.4 * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_all_ready(input int limit, input string what);
    `WAIT_CORE(ha_rx_ready && ready_ports() == 8, limit, $sformatf("%s: ready outputs did not rise (ha %0d, ports %0d)",
                                                                   what, ha_rx_ready, ready_ports()))
  endtask

  // Every port settles at the credits that its limits allow
  task automatic check_settled_credits(input string what);
    int expected [8];
    bit settled;
    int waited;
    core_cycles(20);
    for (int p = 0; p < port_count; p++) begin
      expected[p] = settled_balance(limit_shadow[p], tracker_sum(p), u_scoreboard.pending_requests(p));
    end
    waited = 0;
    settled = 0;
    while (!settled && waited < 600) begin
      core_cycles(10);
      waited += 10;
      settled = 1;
      for (int p = 0; p < port_count; p++) begin
        if (expected[p] >= 0 && u_scoreboard.balance[p] != expected[p]) begin
          settled = 0;
        end
      end
    end
    core_cycles(40);
    for (int p = 0; p < port_count; p++) begin
      if (expected[p] >= 0 && u_scoreboard.balance[p] != expected[p]) begin
        fail($sformatf("%s: device %0d holds %0d credits when quiet, expected %0d", what, p,
                       u_scoreboard.balance[p], expected[p]));
      end
    end
  endtask

  task automatic drain(input string what);
    all_traffic(0);
    for (int p = 0; p < port_count; p++) begin
      traffic(p, 0);
    end
    u_home_agent.hold = 0;
    u_home_agent.throttle_percent = 100;
    u_home_agent.limit_returns(0, -1);
    u_home_agent.limit_returns(1, -1);
    `WAIT_CORE(directed_pending() == 0, 3000, $sformatf("%s: devices still hold %0d flits", what, directed_pending()))
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 4000, $sformatf("%s: drain timed out", what))
    core_cycles(60);
    u_scoreboard.check_nothing_lost();
  endtask

  task automatic check_status(input string what);
    logic [31:0] value;
    expect_register(ADDRESS_ID, ID_VALUE, what);
    for (int d = 0; d < port_count; d++) begin
      ring_read(ADDRESS_DROPS + 8'(d), value);
      if (!u_scoreboard.drops_uncertain[d] && value != 32'(u_scoreboard.expected_drops[d])) begin
        fail($sformatf("%s: DROPS(%0d) reads %0d, expected %0d", what, d, value, u_scoreboard.expected_drops[d]));
      end
      ring_read(ADDRESS_RESIDENCE + 8'(d), value);
      if (value > 32'(u_scoreboard.residence_bound[d]) || value[31:16] != 0) begin
        fail($sformatf("%s: RESIDENCE(%0d) reads %0d, more than the longest wait of %0d core cycles", what, d, value,
                       u_scoreboard.residence_bound[d]));
      end
      expect_register(ADDRESS_LIMIT + 8'(d), limit_shadow[d], what);
    end
    expect_register(ADDRESS_CORRECTED, 32'(u_scoreboard.expected_corrected), {what, ", CORRECTED"});
    expect_register(ADDRESS_UNCORRECTED, 32'(u_scoreboard.expected_uncorrected), {what, ", UNCORRECTED"});
    expect_register(ADDRESS_ERRORS, u_scoreboard.expected_errors, {what, ", ERRORS"});
  endtask

  task automatic final_audit();
    ha_trk_occ = '0;
    restore_limits();
    drain("final drain");
    check_settled_credits("final");
    core_cycles(STATUS_WAIT);
    check_status("final status");
  endtask

  task automatic power_up();
    #(30.0);
    u_scoreboard.core_period_ns = core_period;
    u_scoreboard.drop_slack_ns = real'(STATUS_WAIT) * core_period;
    for (int p = 0; p < port_count; p++) begin
      u_scoreboard.link_period_ns[p] = link_period[p];
    end
    u_scoreboard.monitor_on = 1;
    u_ring.checking = 1;
    #(110.0);
    ring_rst_n = 1'b1;
    #(1.7);
    core_rst_n = 1'b1;
    for (int p = 0; p < port_count; p++) begin
      #(0.37);
      lnk_rst_n[p] = 1'b1;
    end
    wait_all_ready(2000, "power-up");
    check_settled_credits("power-up");
  endtask

  task automatic finish_run();
    int total;
    u_scoreboard.monitor_on = 0;
    u_ring.checking = 0;
    total = bench_errors + scoreboard_errors + ring_errors;
    $display("SUMMARY accepted %0d issued %0d dropped %0d responses %0d vanished %0d discarded %0d forwarded %0d",
             u_scoreboard.accepted.sum(), u_scoreboard.issued.sum(), u_scoreboard.dropped.sum(),
             u_scoreboard.responses_seen.sum(), u_scoreboard.vanished.sum(), u_scoreboard.discarded.sum(),
             u_ring.forwarded);
    $display("FIGURE cycles %0d", core_cycle_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint start;
    int     issued_start [8];
    int     credits_start [8];
    int     credits_total;
    u_home_agent.set_mode(48, 0, 100);
    power_up();

    // One port alone: one request and at most one credit a core cycle
    traffic(0, 1, 100, 100, 30, 30, 1);
    core_cycles(300);
    start = u_scoreboard.issued[0];
    credits_start = u_scoreboard.credits_granted;
    core_cycles(1000);
    $display("FIGURE port_requests_per_kcycle %0d", u_scoreboard.issued[0] - start);
    if (u_scoreboard.credits_granted[0] - credits_start[0] > 1008) begin
      fail($sformatf("port 0 received %0d credits in 1000 core cycles", u_scoreboard.credits_granted[0] - credits_start[0]));
    end

    // All ports: two requests and at most two credits a core cycle, shared in turn
    all_traffic(1, 100, 100, 30, 30, 1);
    core_cycles(300);
    start = u_scoreboard.issued_total;
    issued_start = u_scoreboard.issued;
    credits_start = u_scoreboard.credits_granted;
    core_cycles(1000);
    $display("FIGURE issued_per_kcycle %0d", u_scoreboard.issued_total - start);
    // Round robin over eight busy ports gives each a quarter of the issues and of the credits
    credits_total = 0;
    for (int p = 0; p < port_count; p++) begin
      credits_total += u_scoreboard.credits_granted[p] - credits_start[p];
      $display("port %0d issued %0d credits %0d", p, u_scoreboard.issued[p] - issued_start[p],
               u_scoreboard.credits_granted[p] - credits_start[p]);
      if (u_scoreboard.issued[p] - issued_start[p] < 235 || u_scoreboard.issued[p] - issued_start[p] > 265) begin
        fail($sformatf("device %0d issued %0d requests in 1000 core cycles with all eight devices busy", p,
                       u_scoreboard.issued[p] - issued_start[p]));
      end
      if (u_scoreboard.credits_granted[p] - credits_start[p] < 235
          || u_scoreboard.credits_granted[p] - credits_start[p] > 265) begin
        fail($sformatf("port %0d received %0d credits in 1000 core cycles with all eight ports busy", p,
                       u_scoreboard.credits_granted[p] - credits_start[p]));
      end
    end
    if (credits_total > 2016) begin
      fail($sformatf("ports received %0d credits in 1000 core cycles", credits_total));
    end

    final_audit();
  endtask

  // TEST: CORE RESET
  task automatic refused_and_first_flits();
    for (int p = 0; p < port_count; p++) begin
      send(p, make_flit(SLOT_REQUEST, SLOT_RESPONSE, SLOT_DATA_HEADER, SLOT_DATA), 1, 1, 0);
      send(p, make_flit(SLOT_RESPONSE, SLOT_DATA, SLOT_REQUEST, SLOT_RESPONSE), 0, 1, 0);
    end
  endtask

  task automatic test_core_reset();
    int issued_before;
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    for (int p = 0; p < port_count; p++) begin
      if (p != 2) begin
        traffic(p, 1, 70, 50, 30, 20);
      end
    end
    make_drops(0, 3);
    traffic(0, 1, 70, 50, 30, 20);
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_DROPS, 32'd3, "DROPS(0) before core reset");
    set_limit(3, 0, 511);
    core_cycles(SETTINGS_WAIT);

    // Six requests on the idle port 2 leave its lane turn at lane 2
    send(2, request_flit(2));
    send(2, request_flit(1));
    send(2, request_flit(3));
    wait_issued(2, 6, 400, "lane turn before core reset");
    core_cycles(20);

    // FIRST CORE RESET
    u_scoreboard.no_credit_expected[3] = 1;
    u_home_agent.refill_limit = 2;
    reset_core(10);
    u_home_agent.send_probe();
    refused_and_first_flits();
    wait_all_ready(1500, "after core reset");
    core_cycles(300);
    if (u_scoreboard.issued_since_reset[0] != 2 || u_scoreboard.issued_since_reset[1] != 2) begin
      fail($sformatf("after core reset with two credits per channel, %0d and %0d requests left on channels 0 and 1",
                     u_scoreboard.issued_since_reset[0], u_scoreboard.issued_since_reset[1]));
    end
    u_home_agent.limit_returns(0, -1);
    u_home_agent.limit_returns(1, -1);

    // Request A after the reset must leave, then B, C and D in order
    issued_before = u_scoreboard.issued[2];
    send(2, request_flit(1));
    wait_issued(2, issued_before + 1, 300, "request A after core reset (lane turn)");
    send(2, request_flit(1));
    send(2, request_flit(2), 0, 0, 1);
    wait_issued(2, issued_before + 4, 300, "requests B to D after core reset");

    core_cycles(200);
    u_scoreboard.no_credit_expected[3] = 0;
    set_limit(3, 256, 511);
    core_cycles(SETTINGS_WAIT);

    // SECOND CORE RESET, minimum length under full load
    all_traffic(1, 90, 60, 40, 30);
    core_cycles(150);
    reset_core(8);
    refused_and_first_flits();
    wait_all_ready(1500, "after second core reset");
    core_cycles(300);

    // THIRD CORE RESET, overlapped by a link reset of every port, starting before or during
    // it and ending during or after it
    for (int p = 0; p < port_count; p++) begin
      automatic int port = p;
      fork
        begin
          #(3.0 * real'(port));
          lnk_rst_n[port] = 1'b0;
          clear_device(port);
          #(port % 2 == 0 ? 30.0 : 60.0 + 4.0 * real'(port));
          lnk_rst_n[port] = 1'b1;
        end
      join_none
    end
    #(10.0);
    reset_core(20);
    refused_and_first_flits();
    wait_all_ready(2000, "after overlapping resets");
    core_cycles(300);

    // SECOND CORE RESET RIGHT AFTER A FLUSH
    // The top releases credits as soon as the flush ends, so a second reset a few core cycles
    // later finds a credit counted by the core side and not yet granted by the link side.
    all_traffic(0);
    drain("before back-to-back core resets");
    for (int gap = 14; gap < 36; gap += 2) begin
      reset_core(8);
      core_cycles(gap);
      reset_core(8);
      wait_all_ready(1500, "after back-to-back core resets");
      core_cycles(pick(30));
    end
    check_settled_credits("after back-to-back core resets");

    // LATE REQUEST AFTER A CORE RESET
    // Each quiet device sends one request a little after the core reset, before its ready
    // falls, so that it reaches a lane that the core side may already have dropped.
    for (int round = 0; round < 6; round++) begin
      fork
        reset_core(8);
        begin
          wait (!core_rst_n);
          for (int p = 0; p < port_count; p++) begin
            automatic int port = p;
            automatic real delay = 0.45 * real'((5 * p + 3 * round) % 16);
            fork
              begin
                #(delay);
                send(port, request_flit(1));
              end
            join_none
          end
        end
      join
      wait_all_ready(1500, "after a core reset with late requests");
      `WAIT_CORE(directed_pending() == 0, 1000, "late requests not sent")
      `WAIT_CORE(u_scoreboard.pending_total() == 0, 1000, "requests after late ones did not drain")
      check_settled_credits($sformatf("after a core reset with late requests, round %0d", round));
    end

    // CORE RESET DURING REQUEST BURSTS
    // Every device holds its credits and keeps sending until its ready falls, so requests reach
    // the lanes after the core side has dropped them. The last round does the same under
    // greedy traffic, so that grants also reach the devices in that window.
    for (int round = 0; round < 4; round++) begin
      if (round < 3) begin
        for (int p = 0; p < port_count; p++) begin
          for (int i = 0; i < 8; i++) begin
            send(p, request_flit(4));
          end
        end
        #(1.0 + 3.0 * real'(round));
      end else begin
        all_traffic(1, 100, 100, 20, 20, 1);
        core_cycles(100);
      end
      reset_core(8);
      wait_all_ready(1500, "after a core reset during request bursts");
      all_traffic(0);
      `WAIT_CORE(directed_pending() == 0, 1000, "bursts after the core reset not sent")
      `WAIT_CORE(u_scoreboard.pending_total() == 0, 1000, "bursts after the core reset did not drain")
      check_settled_credits($sformatf("after core reset during request bursts, round %0d", round));
    end

    final_audit();
  endtask

  // TEST: LINK RESET
  task automatic make_drops(input int p, input int count);
    set_limit(p, 0, 511);
    core_cycles(SETTINGS_WAIT);
    traffic(p, 0);
    spend_credits(p);
    send(p, request_flit(count), 0, 1);
    `WAIT_CORE(device_pending(p) == 0, 100, "drop flit not sent")
    set_limit(p, 256, 511);
    core_cycles(SETTINGS_WAIT);
  endtask

  task automatic test_link_reset();
    int target;
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    for (int p = 0; p < port_count; p++) begin
      if (p != 6) begin
        traffic(p, 1, 60, 40, 30, 20);
      end
    end
    core_cycles(150);

    // DROPS(5) counts before the reset
    make_drops(5, 3);
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_DROPS + 8'd5, 32'd3, "drops before link reset");

    // Queued requests of port 5 stay, those in the partition may go
    u_home_agent.hold = 1;
    core_cycles(60);
    send_requests(5, 8);
    `WAIT_CORE(device_pending(5) == 0, 300, "port 5 requests not sent")
    core_cycles(100);
    `WAIT_CORE(device_balance[5] >= 16, 300, "port 5 did not get credits back")
    u_scoreboard.vanish_margin_ns = 60.0;
    for (int i = 0; i < 4; i++) begin
      send(5, request_flit(4));
    end
    `WAIT_CORE(device_pending(5) <= 2, 100, "port 5 burst not sent")
    reset_link_begin(5);
    clear_device(5);
    u_scoreboard.expect_link_ready_steady = '{1, 1, 1, 1, 1, 0, 1, 1};
    send(5, make_flit(SLOT_REQUEST, SLOT_RESPONSE, SLOT_DATA, SLOT_REQUEST), 1, 1, 3);
    reset_link_end(5, 12);
    send(5, make_flit(SLOT_REQUEST, SLOT_RESPONSE, SLOT_DATA_HEADER, SLOT_DATA), 1, 1, 0);
    send(5, make_flit(SLOT_RESPONSE, SLOT_REQUEST, SLOT_DATA, SLOT_RESPONSE), 0, 1, 0);
    core_cycles(30);
    u_home_agent.hold = 0;
    `WAIT_CORE(lnk_rx_ready[5], 1000, "lnk5_rx_ready did not rise after link reset")
    u_scoreboard.expect_link_ready_steady = '{default: 0};
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_DROPS + 8'd5, 32'd1, "DROPS(5) after link reset");
    u_scoreboard.vanish_margin_ns = 150.0;
    traffic(5, 1, 60, 40, 30, 20);
    core_cycles(300);

    // LONG LINK RESET
    u_scoreboard.expect_link_ready_steady = '{1, 0, 1, 1, 1, 1, 1, 1};
    reset_link_begin(1);
    reset_link_end(1, 500);
    `WAIT_CORE(lnk_rx_ready[1], 1000, "lnk1_rx_ready did not rise after long link reset")
    u_scoreboard.expect_link_ready_steady = '{default: 0};
    core_cycles(300);

    // Every port alone, with a refused flit before and a taken flit after its ready rises
    for (int p = 0; p < port_count; p++) begin
      if (p != 6) begin
        traffic(p, 1, 60, 40, 30, 20);
      end
    end
    for (int p = 0; p < port_count; p++) begin
      if (p == 6) begin
        continue;
      end
      u_scoreboard.expect_link_ready_steady = '{default: 1};
      u_scoreboard.expect_link_ready_steady[p] = 0;
      u_scoreboard.expect_link_ready_steady[6] = 0;
      reset_link_begin(p);
      clear_device(p);
      reset_link_end(p, 8 + pick(8));
      send(p, make_flit(SLOT_RESPONSE, SLOT_REQUEST, SLOT_DATA_HEADER, SLOT_DATA), 1, 1, 0);
      send(p, make_flit(SLOT_DATA, SLOT_RESPONSE, SLOT_REQUEST, SLOT_RESPONSE), 0, 1, 0);
      `WAIT_CORE(lnk_rx_ready[p], 1000, $sformatf("lnk%0d_rx_ready did not rise after link reset", p))
      core_cycles(20 + pick(40));
    end
    u_scoreboard.expect_link_ready_steady = '{default: 0};
    core_cycles(200);

    // Six requests on the idle port 6, then its link reset alone
    send(6, request_flit(3));
    send(6, request_flit(2));
    send(6, request_flit(1));
    wait_issued(6, 6, 400, "lane turn before link reset");
    core_cycles(20);
    reset_link_begin(6);
    reset_link_end(6, 10);
    `WAIT_CORE(lnk_rx_ready[6], 1000, "lnk6_rx_ready did not rise")
    target = u_scoreboard.issued[6];
    send(6, request_flit(1));
    wait_issued(6, target + 1, 300, "request A after link reset (lane turn)");
    send(6, request_flit(1));
    send(6, request_flit(2), 0, 0, 1);
    wait_issued(6, target + 4, 300, "requests B to D after link reset");

    // LINK RESETS WHILE CREDITS ARE RELEASED
    // Greedy devices keep the top releasing credits, so each link reset finds a credit
    // released in the cycles before the core side reports flushing.
    all_traffic(1, 100, 100, 20, 20, 1);
    core_cycles(100);
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < port_count; p++) begin
        automatic int port = p;
        automatic real delay = 0.7 * real'(pick(16));
        automatic int length = 8 + pick(6);
        fork
          begin
            #(delay);
            reset_link_begin(port);
            clear_device(port);
            reset_link_end(port, length);
          end
        join_none
      end
      core_cycles(40);
      `WAIT_CORE(ready_ports() == 8, 1000, "ready outputs did not rise after link resets under credit release")
      core_cycles(40 + pick(60));
    end
    all_traffic(0);
    drain("after link resets under credit release");
    check_settled_credits("after link resets under credit release");

    final_audit();
  endtask

  // TEST: RING RESET
  task automatic inject_one(input int p, input int mode, input int position);
    ecc_outcome_t outcome;
    code_word_t   delivered;
    u_home_agent.hold = 1;
    exhaust_channels(7);
    send(p, request_flit(1));
    core_cycles(40);
    arm_injection(mode, position);
    send(p, request_flit(1));
    `WAIT_CORE(device_pending(p) == 0, 200, "injection target not sent")
    core_cycles(30);
    delivered = word_after_injection(u_scoreboard.last_request(p), mode, position, outcome);
    note_injection(p, delivered, outcome);
    u_home_agent.hold = 0;
    drain("after injection");
  endtask

  function automatic void note_injection(input int p, input code_word_t delivered, input ecc_outcome_t outcome);
    u_scoreboard.expect_last_as(p, delivered);
    if (outcome == ECC_CORRECTED) begin
      u_scoreboard.expected_corrected++;
    end else if (outcome == ECC_UNCORRECTED) begin
      u_scoreboard.expected_uncorrected++;
    end
  endfunction

  // Use up both channel counters with requests of port p while the home agent holds its credits
  task automatic exhaust_channels(input int p);
    int total;
    total = u_scoreboard.channel_credit[0] + u_scoreboard.channel_credit[1];
    if (total > 0) begin
      send_requests(p, total + 2);
      `WAIT_CORE(u_scoreboard.channel_credit[0] == 0 && u_scoreboard.channel_credit[1] == 0, 600,
                 "channel credits not used up")
      core_cycles(40);
    end
  endtask

  task automatic test_ring_reset();
    logic [31:0] counted [string];
    logic [31:0] value;
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    inject_one(0, 1, 17);
    make_drops(4, 2);
    set_limit(2, 8, 511);
    set_limit(6, 256, 48);
    set_occupancy(12, 32);
    set_occupancy(13, 32);
    u_ring.foreign_on = 1;
    all_traffic(1, 60, 40, 30, 20);
    core_cycles(STATUS_WAIT);
    check_status("before ring reset");
    ring_write(ADDRESS_CORRECTED, 32'hFFFF);
    ring_write(ADDRESS_ERRORS, 32'hFF);
    ring_write(8'h27, 32'h1234);
    ring_write(8'h5F, 32'h1234);
    expect_register(8'h27, 32'h0, "unused address after a write");
    expect_register(8'h5F, 32'h0, "unused address after a write");
    expect_register(8'h08, 32'h0, "unused address");
    expect_register(8'h3F, 32'h0, "unused address");
    check_status("after writes to read-only registers");
    ring_read(ADDRESS_DROPS + 8'd4, counted["drops"]);
    ring_read(ADDRESS_CORRECTED, counted["corrected"]);

    u_scoreboard.expect_core_ready_steady = 1;
    u_scoreboard.expect_link_ready_steady = '{default: 1};
    reset_ring(12);
    ring_cycles(4);
    for (int i = 0; i < 6; i++) begin
      ring_read(ADDRESS_DROPS + 8'd4, value);
      if (value != 0 && value != counted["drops"]) begin
        fail($sformatf("DROPS(4) reads %0d just after ring reset, the core counts %0d", value, counted["drops"]));
      end
      ring_read(ADDRESS_CORRECTED, value);
      if (value != 0 && value != counted["corrected"]) begin
        fail($sformatf("CORRECTED reads %0d just after ring reset, the core counts %0d", value, counted["corrected"]));
      end
    end
    limit_shadow = '{default: LIMIT_RESET};
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_INJECT, 32'h0, "INJECT after ring reset");
    check_status("after ring reset");
    u_scoreboard.expect_core_ready_steady = 0;
    u_scoreboard.expect_link_ready_steady = '{default: 0};
    core_cycles(200);
    final_audit();
  endtask

  // TEST: ECC
  // Eight injections at each position, each taken by one request of port 0, so that they walk
  // across the eight banks. The settings reach the core in a bundle every three ring cycles,
  // so an arming write every three ring cycles arms one injection each time. Each request
  // reaches its bank after its own arming write has arrived and before the next one can.
  task automatic sweep_positions(input int first, input int count);
    u_home_agent.hold = 1;
    exhaust_channels(7);
    send_requests(0, 4);
    `WAIT_CORE(device_pending(0) == 0, 200, "sweep head requests not sent")
    core_cycles(40);
    @(posedge ring_clk);
    #(1.0);
    for (int i = 0; i < 8 * count; i++) begin
      ring_write(ADDRESS_INJECT, {17'd0, 7'(first + i / 8), 6'd0, 2'd1});
      fork
        begin
          #(20.0);
          send(0, request_flit(1));
        end
      join_none
      @(posedge ring_clk);
      #(1.0);
      u_scoreboard.expected_corrected++;
    end
    `WAIT_CORE(device_pending(0) == 0, 200, "sweep requests not sent")
    core_cycles(40);
    u_home_agent.hold = 0;
    drain("ecc sweep");
  endtask

  task automatic test_ecc();
    int           modes [14] = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 0};
    int           positions [14] = '{5, 60, 95, 96, 102, 103, 110, 127, 10, 103, 100, 127, 20, 30};
    ecc_outcome_t outcome;
    code_word_t   delivered;
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    // Hold the channels so that every later request of port 0 goes through a bank
    u_home_agent.hold = 1;
    exhaust_channels(7);
    send(0, request_flit(1));
    core_cycles(20);
    send(0, request_flit(2));
    core_cycles(40);
    for (int i = 0; i < 14; i++) begin
      arm_injection(modes[i], positions[i]);
      send(0, request_flit(1));
      `WAIT_CORE(device_pending(0) == 0, 200, "injection target not sent")
      core_cycles(30);
      delivered = word_after_injection(u_scoreboard.last_request(0), modes[i], positions[i], outcome);
      note_injection(0, delivered, outcome);
      send(0, request_flit(1));
      core_cycles(30);
    end

    // Release the burst of checked reads
    u_home_agent.hold = 0;
    drain("ecc burst");
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_CORRECTED, 32'(u_scoreboard.expected_corrected), "CORRECTED after injection burst");
    expect_register(ADDRESS_UNCORRECTED, 32'(u_scoreboard.expected_uncorrected), "UNCORRECTED after injection burst");

    // A bypassed request is not affected, the next bank write is
    u_home_agent.hold = 1;
    exhaust_channels(7);
    send(1, request_flit(1));
    core_cycles(30);
    arm_injection(2, 40);
    send(2, request_flit(1));
    core_cycles(30);
    send(1, request_flit(1));
    `WAIT_CORE(device_pending(1) == 0, 200, "injection target not sent")
    core_cycles(30);
    delivered = word_after_injection(u_scoreboard.last_request(1), 2, 40, outcome);
    note_injection(1, delivered, outcome);
    u_home_agent.hold = 0;
    drain("after bypass injection");
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_UNCORRECTED, 32'(u_scoreboard.expected_uncorrected), "UNCORRECTED after bypass case");

    // Every bit position in every bank
    for (int first = 0; first < 104; first += 26) begin
      sweep_positions(first, 26);
    end
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_CORRECTED, 32'(u_scoreboard.expected_corrected), "CORRECTED after the position sweep");

    // Counts under traffic
    all_traffic(1, 60, 40, 30, 20);
    inject_one(2, 1, 64);
    final_audit();
  endtask

  // TEST: NO CREDIT
  // Reads DROPS of the given ports in turn, from one process because the ring master serves
  // one caller at a time. A read is never below the one before it nor above the count, and
  // once the count has had time to cross it must be the count.
  task automatic read_drops_continuously(input int ports [$]);
    logic [31:0] value;
    longint      asked_ps;
    int          p;
    int          turn;
    turn = 0;
    while (reader_on) begin
      p = ports[turn % ports.size()];
      turn++;
      asked_ps = now_ps();
      ring_read(ADDRESS_DROPS + 8'(p), value);
      reader_count[p]++;
      if (value < reader_last[p] || value > 32'(u_scoreboard.expected_drops[p])) begin
        fail($sformatf("DROPS(%0d) reads %0d after %0d, with %0d drops counted", p, value, reader_last[p],
                       u_scoreboard.expected_drops[p]));
      end else if (asked_ps >= u_scoreboard.drops_shown_ps[p] && value != 32'(u_scoreboard.expected_drops[p])) begin
        fail($sformatf("DROPS(%0d) reads %0d, %0d drops counted and their burst should be shown in full", p, value,
                       u_scoreboard.expected_drops[p]));
      end
      reader_last[p] = value;
    end
    reader_running = 0;
  endtask

  task automatic start_drop_reader(input int ports [$]);
    foreach (ports[i]) begin
      reader_last[ports[i]] = 0;
      reader_count[ports[i]] = 0;
    end
    reader_on = 1;
    reader_running = 1;
    fork
      read_drops_continuously(ports);
    join_none
  endtask

  task automatic stop_drop_reader();
    reader_on = 0;
    `WAIT_CORE(!reader_running, 200, "DROPS reader did not stop")
  endtask

  task automatic test_no_credit();
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    for (int p = 0; p < port_count; p++) begin
      if (p != 5) begin
        traffic(p, 1, 60, 40, 30, 20);
      end
    end
    traffic(0, 1, 90, 80, 20, 20, 1, 30);
    set_limit(5, 0, 511);
    core_cycles(SETTINGS_WAIT);
    spend_credits(5);
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_DROPS + 8'd5, 32'd0, "DROPS(5) before the case");

    // Read DROPS(5) back to back while flits without credit arrive
    start_drop_reader('{5});
    send(5, request_flit(4), 0, 1);
    core_cycles(200);
    send(5, request_flit(4), 0, 1);
    core_cycles(200);
    send(5, make_flit(SLOT_REQUEST, SLOT_RESPONSE, SLOT_REQUEST, SLOT_DATA), 0, 1);
    core_cycles(200);
    stop_drop_reader();
    if (reader_last[5] != 10) begin
      fail($sformatf("DROPS(5) settled at %0d after 10 requests without credit (%0d reads)", reader_last[5],
                     reader_count[5]));
    end

    // Two credits, four requests: the first two are taken
    set_limit(5, 2, 511);
    core_cycles(SETTINGS_WAIT);
    `WAIT_CORE(device_balance[5] == 2, 300, "port 5 did not settle at two credits")
    core_cycles(60);
    if (device_balance[5] != 2) begin
      fail($sformatf("port 5 holds %0d credits with a queue limit of 2", device_balance[5]));
    end
    send(5, request_flit(4), 0, 1);
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_DROPS + 8'd5, 32'd12, "DROPS(5) after a flit with two credits");

    // Long runs without credit on every port reach the upper count bits and let the shown
    // count fall behind by up to a step a link cycle
    drain("before long drop runs");
    for (int p = 0; p < port_count; p++) begin
      set_limit(p, 0, 511);
    end
    core_cycles(SETTINGS_WAIT);
    spend_all_credits();
    start_drop_reader('{0, 1, 2, 3, 4, 5, 6, 7});
    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i < 64 + 40 * p; i++) begin
        send(p, request_flit(4), 0, 1);
      end
    end
    `WAIT_CORE(directed_pending() == 0, 3000, "drop runs not sent")
    `WAIT_CORE(now_ps() >= u_scoreboard.drops_shown_ps[7] + 200000, 6000, "drops of port 7 still arriving")
    stop_drop_reader();
    for (int p = 0; p < port_count; p++) begin
      if (reader_count[p] < 10) begin
        fail($sformatf("bench: DROPS(%0d) read only %0d times during the drop runs", p, reader_count[p]));
      end
      expect_register(ADDRESS_DROPS + 8'(p), 32'(u_scoreboard.expected_drops[p]),
                      $sformatf("DROPS(%0d) after a run of %0d requests without credit", p, 4 * (64 + 40 * p)));
    end

    final_audit();
  endtask

  // TEST: LIMITS
  task automatic expect_no_credit_window(input int p, input int cycles);
    u_scoreboard.no_credit_expected[p] = 1;
    core_cycles(cycles);
    u_scoreboard.no_credit_expected[p] = 0;
  endtask

  task automatic expect_credits_resume(input int p, input string what);
    int earlier;
    earlier = u_scoreboard.credits_granted[p];
    `WAIT_CORE(u_scoreboard.credits_granted[p] > earlier, 400, $sformatf("%s: port %0d gets no credit", what, p))
  endtask

  task automatic test_limits();
    int queued;
    u_home_agent.set_mode(32, 0, 100);
    power_up();
    all_traffic(1, 70, 60, 20, 20);
    for (int t = 0; t < tracker_count; t++) begin
      set_occupancy(t, 255);
    end
    set_occupancy(2, 0);
    set_occupancy(3, 0);
    set_occupancy(8, 0);
    set_occupancy(9, 0);
    core_cycles(100);

    // Tracker limit against the occupancies
    set_limit(1, 256, 40);
    core_cycles(SETTINGS_WAIT);
    set_occupancy(2, 30);
    set_occupancy(3, 9);
    expect_credits_resume(1, "tracker sum 39 against limit 40");
    set_occupancy(3, 10);
    core_cycles(30);
    expect_no_credit_window(1, 300);
    set_occupancy(3, 9);
    expect_credits_resume(1, "tracker sum back to 39");

    // Tracker limit changed over the ring
    set_occupancy(8, 20);
    set_occupancy(9, 20);
    set_limit(4, 256, 41);
    core_cycles(SETTINGS_WAIT);
    expect_credits_resume(4, "tracker sum 40 against limit 41");
    set_limit(4, 256, 40);
    core_cycles(SETTINGS_WAIT);
    expect_no_credit_window(4, 300);
    set_limit(4, 256, 0);
    core_cycles(SETTINGS_WAIT);
    expect_no_credit_window(4, 150);
    set_limit(4, 256, 511);
    core_cycles(SETTINGS_WAIT);
    expect_credits_resume(4, "tracker limit 511");

    // Queue limit zero stops a device, and restoring resumes it
    set_limit(6, 0, 511);
    core_cycles(SETTINGS_WAIT);
    expect_no_credit_window(6, 300);
    set_limit(6, 256, 511);
    expect_credits_resume(6, "queue limit restored");

    // Tracker limits 170 and 341 together hold every bit at 0 and at 1. The blocked ports sit
    // at their limit and every other port one below it, all of them asking for credit.
    drain("before tracker rotation");
    all_traffic(1, 100, 100, 20, 20, 1);
    tracker_rotation(170, 0);
    tracker_rotation(341, 1);
    all_traffic(0);
    ha_trk_occ = '0;
    restore_limits();

    // Queue limits 85, 170 and 341 hold every bit at 0 and at 1, checked with queues filled
    drain("before queue limit patterns");
    u_home_agent.hold = 1;
    exhaust_channels(0);
    for (int p = 0; p < port_count; p++) begin
      set_limit(p, 0, 511);
    end
    core_cycles(SETTINGS_WAIT);
    spend_all_credits();
    fill_to_queue_limit(85);
    fill_to_queue_limit(170);
    fill_to_queue_limit(341);
    u_home_agent.hold = 0;
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 4000, "queue limit patterns did not drain")
    restore_limits();

    // Queue limit with requests waiting in the queue, starting from a port without credit
    drain("before queue limit case");
    ha_trk_occ = '0;
    set_limit(7, 0, 511);
    core_cycles(SETTINGS_WAIT);
    spend_credits(7);
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 1000, "port 7 credits not spent")
    u_home_agent.hold = 1;
    exhaust_channels(0);
    `WAIT_CORE(directed_pending() == 0, 300, "channel credits not used up")
    core_cycles(60);
    set_limit(7, 20, 511);
    core_cycles(SETTINGS_WAIT);
    check_settled_credits("queue limit 20, empty queue");
    send_requests(7, 12);
    `WAIT_CORE(device_pending(7) == 0, 300, "port 7 requests not sent")
    check_settled_credits("queue limit 20 with 12 queued");
    send_requests(7, device_balance[7]);
    `WAIT_CORE(device_pending(7) == 0, 300, "port 7 requests not sent")
    core_cycles(60);
    queued = u_scoreboard.pending_requests(7);
    expect_no_credit_window(7, 200);
    if (queued != 20) begin
      fail($sformatf("port 7 queued %0d requests with a queue limit of 20", queued));
    end
    u_home_agent.hold = 0;
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 2000, "queue limit case did not drain")
    check_settled_credits("queue limit 20 drained");
    set_limit(7, 300, 511);
    core_cycles(SETTINGS_WAIT);
    check_settled_credits("queue limit 300");

    final_audit();
  endtask

  task automatic tracker_rotation(input int limit, input bit pairs);
    logic [127:0] occupancy;
    int           granted [8];
    int           share;
    for (int p = 0; p < port_count; p++) begin
      set_limit(p, 256, limit);
    end
    core_cycles(SETTINGS_WAIT);
    for (int blocked = 0; blocked < port_count; blocked++) begin
      for (int p = 0; p < port_count; p++) begin
        if (p == blocked || (pairs && p == (blocked + 1) % port_count)) begin
          occupancy[16 * p +: 16] = {8'(limit - limit / 2), 8'(limit / 2)};
        end else begin
          occupancy[16 * p +: 16] = {8'(limit - 1 - (limit - 1) / 2), 8'((limit - 1) / 2)};
        end
      end
      @(negedge core_clk);
      ha_trk_occ = occupancy;
      core_cycles(30);
      granted = u_scoreboard.credits_granted;
      u_scoreboard.no_credit_expected[blocked] = 1;
      if (pairs) begin
        u_scoreboard.no_credit_expected[(blocked + 1) % port_count] = 1;
      end
      core_cycles(80);
      u_scoreboard.no_credit_expected = '{default: 0};
      // Two credits a cycle shared in turn by the eligible ports
      share = 160 / (pairs ? port_count - 2 : port_count - 1);
      for (int p = 0; p < port_count; p++) begin
        if (p != blocked && !(pairs && p == (blocked + 1) % port_count)
            && (u_scoreboard.credits_granted[p] - granted[p] < share - 6
                || u_scoreboard.credits_granted[p] - granted[p] > share + 6)) begin
          fail($sformatf("port %0d got %0d credits in 80 core cycles, tracker sum %0d against limit %0d, about %0d expected",
                         p, u_scoreboard.credits_granted[p] - granted[p], limit - 1, limit, share));
        end
      end
    end
  endtask

  // Queue each port up to where the limit, not the 32-credit cap, sets its balance
  task automatic fill_to_queue_limit(input int limit);
    int effective;
    int room;
    bit binding;
    effective = (limit > 256) ? 256 : limit;
    for (int p = 0; p < port_count; p++) begin
      set_limit(p, limit, 511);
    end
    core_cycles(SETTINGS_WAIT);
    for (int round = 0; round < 10; round++) begin
      check_settled_credits($sformatf("queue limit %0d", limit));
      binding = 1;
      for (int p = 0; p < port_count; p++) begin
        room = effective - u_scoreboard.pending_requests(p);
        if (room >= 32) begin
          binding = 0;
          send_requests(p, device_balance[p]);
        end
      end
      if (binding) begin
        break;
      end
      `WAIT_CORE(directed_pending() == 0, 600, "queue fill not sent")
    end
  endtask

  // TEST: CHANNEL CREDITS
  task automatic test_channel_credits();
    logic [31:0] value;
    int          start [2];
    u_home_agent.set_mode(32, 0, 100);
    power_up();
    all_traffic(1, 70, 50, 30, 20);
    core_cycles(200);

    // Home agent stops returning credits
    u_home_agent.hold = 1;
    core_cycles(100);
    start = u_scoreboard.issued_channel;
    core_cycles(300);
    if (u_scoreboard.issued_channel != start) begin
      fail("requests left after the channel credits ran out");
    end
    u_home_agent.hold = 0;
    core_cycles(300);
    all_traffic(0);
    drain("after channel stop");
    for (int d = 0; d < port_count; d++) begin
      ring_read(ADDRESS_RESIDENCE + 8'(d), value);
      if (value < 250) begin
        fail($sformatf("RESIDENCE(%0d) reads %0d after requests waited about 400 core cycles", d, value));
      end
    end

    // Channel 0 saturates alone, then channel 1
    u_home_agent.give(0, 70);
    core_cycles(120);
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_ERRORS, 32'h100, "ERRORS after channel 0 saturation");
    u_home_agent.give(1, 70);
    core_cycles(120);
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_ERRORS, 32'h300, "ERRORS after channel 1 saturation");

    // A saturated counter holds exactly 63 credits
    u_home_agent.hold = 1;
    start = u_scoreboard.issued_channel;
    for (int p = 0; p < port_count; p++) begin
      send_requests(p, 20);
    end
    core_cycles(400);
    if (u_scoreboard.issued_channel[0] - start[0] != 63 || u_scoreboard.issued_channel[1] - start[1] != 63) begin
      fail($sformatf("saturated channel counters let %0d and %0d requests through, expected 63 each",
                     u_scoreboard.issued_channel[0] - start[0], u_scoreboard.issued_channel[1] - start[1]));
    end
    u_home_agent.hold = 0;
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 1000, "requests after saturation did not drain")

    // ERRORS holds until a core reset
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_ERRORS, 32'h300, "ERRORS before core reset");
    reset_core(12);
    wait_all_ready(1500, "after core reset");
    core_cycles(STATUS_WAIT);
    expect_register(ADDRESS_ERRORS, 32'h0, "ERRORS after core reset");
    final_audit();
  endtask

  // TEST: LATENCY
  task automatic latency_port(input int p, input int count);
    int target;
    for (int i = 0; i < count; i++) begin
      core_cycles(5 + pick(30));
      `WAIT_CORE(u_scoreboard.pending_requests(p) == 0, 400, $sformatf("port %0d request did not leave", p))
      core_cycles(3);
      target = u_scoreboard.issued[p] + 1;
      send(p, request_flit(1));
      wait_issued(p, target, 400, "latency request");
    end
  endtask

  task automatic test_latency();
    int finished;
    u_home_agent.set_mode(48, 0, 100);
    power_up();
    all_traffic(1, 70, 0, 60, 30);
    u_scoreboard.check_request_latency = 1;
    finished = 0;
    for (int p = 0; p < port_count; p++) begin
      automatic int port = p;
      fork
        begin
          latency_port(port, 16);
          finished++;
        end
      join_none
    end
    `WAIT_CORE(finished == 8, 20000, "latency requests did not finish")
    u_scoreboard.check_request_latency = 0;
    $display("FIGURE max_request_latency_ps %0d", int'(u_scoreboard.max_request_latency_ns * 1000.0));
    $display("FIGURE max_response_latency_ps %0d", int'(u_scoreboard.max_response_latency_ns * 1000.0));
    final_audit();
  endtask

  // TEST: ORDER
  task automatic order_case(input int gap, input bit second_pair);
    for (int p = 0; p < port_count; p++) begin
      send(p, request_flit(2));
      send(p, request_flit(second_pair ? 2 : 1), 0, 0, gap);
    end
    `WAIT_CORE(directed_pending() == 0, 400, "order case flits not sent")
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 800, "order case did not drain")
    core_cycles(5 + pick(8));
  endtask

  task automatic test_order();
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    // A bypass must not overtake a read in flight, with plenty of channel credit, then scarce credit
    for (int gap = 0; gap < 5; gap++) begin
      order_case(gap, 0);
      order_case(gap, 1);
    end
    u_home_agent.throttle_percent = 20;
    for (int gap = 0; gap < 5; gap++) begin
      order_case(gap, 0);
    end
    u_home_agent.throttle_percent = 100;

    // The same with one credit on channel 0, so the first request is granted and the second waits
    for (int gap = 0; gap < 4; gap++) begin
      u_home_agent.hold = 1;
      exhaust_channels(7);
      core_cycles(100);
      u_home_agent.limit_returns(0, 1);
      u_home_agent.limit_returns(1, 0);
      u_home_agent.give(0, 1);
      u_home_agent.hold = 0;
      send(3, request_flit(2));
      send(3, request_flit(1), 0, 0, gap);
      core_cycles(60);
      u_home_agent.limit_returns(0, -1);
      u_home_agent.limit_returns(1, -1);
      `WAIT_CORE(u_scoreboard.pending_total() == 0, 800, "one-credit order case did not drain")
    end

    // Wake-up burst of two-request flits with every port holding 32 credits
    check_settled_credits("before wake-up burst");
    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i < tracker_count; i++) begin
        send(p, request_flit(2));
      end
    end
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 2000, "wake-up burst did not drain")
    check_settled_credits("after wake-up burst");
    u_home_agent.hold = 1;
    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i < port_count; i++) begin
        send(p, request_flit(4));
      end
    end
    core_cycles(200);
    u_home_agent.hold = 0;
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 2000, "held wake-up burst did not drain")

    // Order under load with scarce channel credit
    all_traffic(1, 90, 70, 20, 20, 1);
    u_home_agent.throttle_percent = 50;
    core_cycles(800);
    final_audit();
  endtask

  // TEST: RANDOM
  task automatic random_reset();
    int p;
    case (pick(6))
      0: begin
        p = pick(8);
        reset_link_begin(p);
        clear_device(p);
        reset_link_end(p, 8 + pick(50));
      end
      1: begin
        for (int q = 0; q < port_count; q++) begin
          cxl_rx_stimulus::traffic[q].ignore_credit_percent = 0;
        end
        core_cycles(60);
        reset_core(8 + pick(25));
        if (pick(2) == 0) begin
          core_cycles(14 + pick(20));
          reset_core(8);
        end
        wait_all_ready(1500, "random core reset");
      end
      2: begin
        u_scoreboard.expect_core_ready_steady = 1;
        u_scoreboard.expect_link_ready_steady = '{default: 1};
        reset_ring(8 + pick(8));
        limit_shadow = '{default: LIMIT_RESET};
        ring_cycles(4);
        u_scoreboard.expect_core_ready_steady = 0;
        u_scoreboard.expect_link_ready_steady = '{default: 0};
      end
      3, 4: begin
        // A link reset overlapping a core reset, starting before or after it
        p = pick(8);
        for (int q = 0; q < port_count; q++) begin
          cxl_rx_stimulus::traffic[q].ignore_credit_percent = 0;
        end
        core_cycles(60);
        fork
          begin
            core_cycles(pick(12));
            reset_link_begin(p);
            clear_device(p);
            reset_link_end(p, 8 + pick(30));
          end
          begin
            core_cycles(pick(12));
            reset_core(8 + pick(25));
          end
        join
        wait_all_ready(1500, "overlapping resets");
      end
      default: begin
      end
    endcase
  endtask

  task automatic random_ring_checks();
    logic [7:0] unused [6] = '{8'h01, 8'h18, 8'h21, 8'h33, 8'h48, 8'hFF};
    logic [31:0] value;
    expect_register(ADDRESS_ID, ID_VALUE, "random ID read");
    expect_register(unused[pick(6)], 32'h0, "unused address");
    ring_write(ADDRESS_ID, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    ring_write(8'h19, 32'hFFFF_FFFF);
    expect_register(8'h19, 32'h0, "unused address after a write");
    ring_read(ADDRESS_DROPS + 8'(pick(8)), value);
  endtask

  task automatic test_random();
    int p;
    u_home_agent.set_mode(16 + pick(33), 0, 100);
    power_up();
    u_ring.foreign_on = 1;

    for (int epoch = 0; epoch < 10; epoch++) begin
      for (int q = 0; q < port_count; q++) begin
        traffic(q, pick(5) != 0, 20 + pick(81), pick(101), pick(60), pick(50), pick(4) == 0, pick(3) == 0 ? pick(20) : 0);
      end
      u_home_agent.throttle_percent = 30 + pick(71);
      for (int t = 0; t < tracker_count; t++) begin
        ha_trk_occ[8 * t +: 8] = 8'(pick(256));
      end
      if (pick(3) == 0) begin
        p = pick(8);
        set_limit(p, pick(300), pick(512));
      end
      random_ring_checks();
      core_cycles(100 + pick(200));
      if (pick(4) == 0) begin
        u_home_agent.hold = 1;
        core_cycles(50 + pick(100));
        u_home_agent.hold = 0;
      end
      random_reset();
      core_cycles(100 + pick(100));
      restore_limits();
    end
    final_audit();
  endtask

  // TEST: RESET LIMITS
  // Limits written during a long core reset must hold from the first credit after it. Every
  // device stays silent, so its balance is the credits released to it.
  task automatic reset_with_limits(input int queue_limit [8], input int tracker_limit [8], input string what);
    int granted [8];
    int expected;
    int received;

    // Old limits in force
    for (int p = 0; p < port_count; p++) begin
      set_limit(p, 31, 511);
    end
    core_cycles(SETTINGS_WAIT);
    check_settled_credits({what, ", before the reset"});

    // New limits 300 core cycles into the reset
    fork
      reset_core(2000);
      begin
        wait (!core_rst_n);
        core_cycles(300);
        granted = u_scoreboard.credits_granted;
        for (int p = 0; p < port_count; p++) begin
          set_limit(p, queue_limit[p], tracker_limit[p]);
        end
      end
    join
    wait_all_ready(1500, what);
    core_cycles(400);

    // Credits released after the reset
    for (int p = 0; p < port_count; p++) begin
      expected = settled_balance(limit_shadow[p], tracker_sum(p), 0);
      if (expected < 0) begin
        expected = 0;
      end
      received = u_scoreboard.credits_granted[p] - granted[p];
      if (received != expected || device_balance[p] != expected) begin
        fail($sformatf("%s: device %0d received %0d credits, holds %0d, expected %0d (limits %0d and %0d, tracker sum %0d)",
                       what, p, received, device_balance[p], expected, queue_limit[p], tracker_limit[p],
                       tracker_sum(p)));
      end
    end
  endtask

  task automatic test_reset_limits();
    int queue_limit [8];
    int tracker_limit [8];
    int fenced;
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    // Every device below its 32 credits, so that the limit of 31 sets its balance
    for (int p = 0; p < port_count; p++) begin
      set_limit(p, 0, 511);
    end
    core_cycles(SETTINGS_WAIT);
    spend_all_credits();
    drain("after spending the power-up credits");

    // Tracker sum 40 on every port, split differently on each
    for (int p = 0; p < port_count; p++) begin
      set_occupancy(2 * p, 10 + 3 * p);
      set_occupancy(2 * p + 1, 30 - 3 * p);
    end

    // Queue limit 1 on every port
    for (int round = 0; round < 4; round++) begin
      queue_limit = '{default: 1};
      tracker_limit = '{default: 511};
      reset_with_limits(queue_limit, tracker_limit, $sformatf("queue limit 1 in core reset %0d", round));
    end

    // One port fenced, one held by a tracker limit equal to its sum, one let through by a limit above it
    for (int round = 0; round < 4; round++) begin
      fenced = 2 * round;
      queue_limit = '{default: 1};
      tracker_limit = '{default: 511};
      queue_limit[fenced] = 0;
      queue_limit[fenced + 1] = 31;
      tracker_limit[fenced + 1] = 40;
      tracker_limit[(fenced + 2) % port_count] = 41;
      reset_with_limits(queue_limit, tracker_limit, $sformatf("fence and tracker limits in core reset %0d", round));
    end

    final_audit();
  endtask

  // TEST: RESIDENCE
  // Residence is bounded by the wait from the flit to the channel, less the partition's part
  // of it, which the pins do not show: at most 3 link cycles and 6 core cycles up to the queue
  // entry, and one core cycle for the phase of the crossing.
  function automatic bit residence_fits(input int d, input logic [31:0] value);
    real longest;
    real shortest;
    longest = u_scoreboard.last_request_latency_ns[d] / core_period;
    shortest = longest - 3.0 * link_period[d] / core_period - 7.0;
    return real'(value) <= longest && real'(value) >= shortest;
  endfunction

  task automatic test_residence();
    localparam int LONGEST = 6;   // waits across two turns of the count
    localparam int IDLE = 7;
    logic [31:0] value;
    logic [31:0] first_value [8];
    int          leftover;
    longint      issued_before;
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    // Channel counters at 0, with no returns
    u_home_agent.hold = 1;
    exhaust_channels(IDLE);
    leftover = u_scoreboard.pending_requests(IDLE);
    u_home_agent.limit_returns(0, leftover);
    u_home_agent.limit_returns(1, 0);
    u_home_agent.hold = 0;
    `WAIT_CORE(u_scoreboard.pending_total() == 0, 400, "requests left after the channel credits ran out did not leave")
    core_cycles(40);
    if (u_scoreboard.channel_credit[0] != 0 || u_scoreboard.channel_credit[1] != 0) begin
      fail($sformatf("bench: channel counters hold %0d and %0d credits before the residence case",
                     u_scoreboard.channel_credit[0], u_scoreboard.channel_credit[1]));
    end

    // Devices 0, 2 and 4 wait past one turn of the 16-bit cycle count, 1, 3 and 5 just short
    // of one. Device 6 comes late in the first turn and waits into the third. Device 7,
    // whose requests ran the channels down, stays idle.
    for (int d = 0; d < LONGEST; d += 2) begin
      send(d, request_flit(1));
    end
    core_cycles(8000);
    for (int d = 1; d < LONGEST; d += 2) begin
      send(d, request_flit(1));
    end
    core_cycles(42000);
    send(LONGEST, request_flit(1));
    core_cycles(22000);
    for (int d = 0; d < port_count; d++) begin
      if (u_scoreboard.pending_requests(d) != int'(d != IDLE)) begin
        fail($sformatf("device %0d holds %0d requests in its queue", d, u_scoreboard.pending_requests(d)));
      end
    end

    // One channel 0 credit for each of devices 0 to 5. The round-robin pointer stands after
    // device 7, so device 6 is granted last and keeps waiting.
    for (int i = 0; i < LONGEST; i++) begin
      issued_before = u_scoreboard.issued_total;
      u_home_agent.limit_returns(0, 1);
      `WAIT_CORE(u_scoreboard.issued_total > issued_before, 100, "held request did not leave on the returned credit")
      core_cycles(20);
    end
    core_cycles(200);
    if (u_scoreboard.pending_requests(LONGEST) != 1) begin
      fail($sformatf("bench: device %0d's request left before the second turn", LONGEST));
    end

    // Saturated and exact residences
    for (int d = 0; d < port_count; d++) begin
      ring_read(ADDRESS_RESIDENCE + 8'(d), value);
      first_value[d] = value;
      if (d < LONGEST && d % 2 == 0 && value != 32'(COUNTER_MAX)) begin
        fail($sformatf("RESIDENCE(%0d) reads %0d after a wait of %0.1f core cycles from the flit, expected %0d", d,
                       value, u_scoreboard.last_request_latency_ns[d] / core_period, COUNTER_MAX));
      end else if (d < LONGEST && d % 2 == 1 && !residence_fits(d, value)) begin
        fail($sformatf("RESIDENCE(%0d) reads %0d after a wait of %0.1f core cycles from the flit", d, value,
                       u_scoreboard.last_request_latency_ns[d] / core_period));
      end
      $display("RESIDENCE(%0d) %0d after a wait of %0.1f core cycles", d, value,
               u_scoreboard.last_request_latency_ns[d] / core_period);
    end

    // Device 6 leaves in the third turn
    core_cycles(63000);
    issued_before = u_scoreboard.issued_total;
    u_home_agent.limit_returns(0, 1);
    `WAIT_CORE(u_scoreboard.issued_total > issued_before, 100, "device 6's request did not leave on the returned credit")
    core_cycles(200);
    ring_read(ADDRESS_RESIDENCE + 8'(LONGEST), value);
    if (value != 32'(COUNTER_MAX)) begin
      fail($sformatf("RESIDENCE(%0d) reads %0d after a wait of %0.1f core cycles from the flit, expected %0d",
                     LONGEST, value, u_scoreboard.last_request_latency_ns[LONGEST] / core_period, COUNTER_MAX));
    end
    $display("RESIDENCE(%0d) %0d after a wait of %0.1f core cycles", LONGEST, value,
             u_scoreboard.last_request_latency_ns[LONGEST] / core_period);

    // A prompt request on each odd device leaves its largest residence as it was, and gives
    // the idle device its own
    for (int d = 1; d < port_count; d += 2) begin
      issued_before = u_scoreboard.issued_total;
      u_home_agent.limit_returns(0, 1);
      core_cycles(20);
      send(d, request_flit(1));
      `WAIT_CORE(u_scoreboard.issued_total > issued_before, 100, "prompt request did not leave on the returned credit")
    end
    core_cycles(200);
    for (int d = 1; d < port_count; d += 2) begin
      ring_read(ADDRESS_RESIDENCE + 8'(d), value);
      if (d == IDLE && value != first_value[d] && !residence_fits(d, value)) begin
        fail($sformatf("RESIDENCE(%0d) reads %0d after a wait of %0.1f core cycles from the flit", d, value,
                       u_scoreboard.last_request_latency_ns[d] / core_period));
      end else if (d != IDLE && value != first_value[d]) begin
        fail($sformatf("RESIDENCE(%0d) reads %0d after a prompt request, expected %0d as before", d, value,
                       first_value[d]));
      end
    end

    u_home_agent.limit_returns(0, -1);
    u_home_agent.limit_returns(1, -1);
    final_audit();
  endtask

  // TEST: LINK RESET DATA
  // Data slots arrive on every link cycle, through the reset too, and the reset pin falls
  // between two link edges at the given phase.
  task automatic reset_during_data(input int p, input real phase);
    for (int i = 0; i < 40; i++) begin
      send(p, make_flit(SLOT_DATA_HEADER, SLOT_DATA, (i % 2 == 0) ? SLOT_DATA : SLOT_DATA_HEADER, SLOT_DATA), 1, 1, 0);
    end
    link_cycles(p, 12);

    // Write data at the edge before the reset
    #(0.5 * link_period[p]);
    if (wdp_valid[p] != 4'hF || wdp_data[p] == 0) begin
      fail($sformatf("bench: wdp%0d valid %b before the link reset, expected every slot", p, wdp_valid[p]));
    end
    link_cycles(p, 1);
    reset_link_begin(p, phase);

    // Nothing from the first edge of the reset on
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      link_cycles(p, 1);
      #(0.5 * link_period[p]);
      if (wdp_valid[p] != 0 || wdp_header[p] != 0 || wdp_data[p] != 0) begin
        fail($sformatf("link edge %0d of the link reset at phase %0.2f: wdp%0d valid %b header %b data %h, expected 0",
                       edge_count, phase, p, wdp_valid[p], wdp_header[p], wdp_data[p]));
      end
    end

    clear_device(p);
    reset_link_end(p, 6);
    `WAIT_CORE(lnk_rx_ready[p], 1000, $sformatf("lnk%0d_rx_ready did not rise after the link reset", p))
  endtask

  task automatic test_link_reset_data();
    real phases [8] = '{0.06, 0.19, 0.31, 0.44, 0.56, 0.69, 0.81, 0.94};
    int  finished;
    u_home_agent.set_mode(32, 0, 100);
    power_up();

    for (int round = 0; round < 3; round++) begin
      finished = 0;
      for (int p = 0; p < port_count; p++) begin
        automatic int port = p;
        automatic real phase = phases[(p + 3 * round) % 8];
        fork
          begin
            reset_during_data(port, phase);
            finished++;
          end
        join_none
      end
      `WAIT_CORE(finished == port_count, 2000, "link resets during write data did not finish")
      core_cycles(40);
    end

    final_audit();
  endtask

  // RUN
  function automatic bit selected(input string name);
    string value;
    return $value$plusargs("test=%s", value) && value == name;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    state = seed_state(seed, 1);
    case (test_name)
      "workload": watchdog_ns = 20000.0;
      "random": watchdog_ns = 60000.0;
      "core_reset": watchdog_ns = 80000.0;
      "channel_credits": watchdog_ns = 230000.0;
      default: watchdog_ns = 40000.0;
    endcase
    if (!(test_name inside {"workload", "core_reset", "link_reset", "ring_reset", "ecc", "no_credit", "limits",
                             "channel_credits", "latency", "order", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // One process for each test keeps each generated function small
  initial if (selected("workload")) begin
    test_workload();
    finish_run();
  end

  initial if (selected("core_reset")) begin
    test_core_reset();
    test_reset_limits();
    finish_run();
  end

  initial if (selected("link_reset")) begin
    test_link_reset();
    test_link_reset_data();
    finish_run();
  end

  initial if (selected("ring_reset")) begin
    test_ring_reset();
    finish_run();
  end

  initial if (selected("ecc")) begin
    test_ecc();
    finish_run();
  end

  initial if (selected("no_credit")) begin
    test_no_credit();
    finish_run();
  end

  initial if (selected("limits")) begin
    test_limits();
    finish_run();
  end

  initial if (selected("channel_credits")) begin
    test_channel_credits();
    test_residence();
    finish_run();
  end

  initial if (selected("latency")) begin
    test_latency();
    finish_run();
  end

  initial if (selected("order")) begin
    test_order();
    finish_run();
  end

  initial if (selected("random")) begin
    test_random();
    finish_run();
  end

endmodule
