// Checks in four-state simulation that no control output of cxl_rx is unknown after reset.
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real LINK_PERIOD = 2.0;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 10;      // of the reset's own clock
  localparam int  SETTLE_CYCLES = 4;      // of the output's own clock
  localparam real RUN_NS = 3000.0;
  localparam int  CORE_CHECKS = 2000;     // fewest checked cycles per domain
  localparam int  LINK_CHECKS = 1200;
  localparam int  RING_CHECKS = 250;
  localparam logic [5:0] NODE = 6'h25;

  // CLOCKS AND RESETS
  logic              core_clk = 1'b0;
  logic              core_rst_n;
  logic [7:0]        lnk_clk = '0;
  logic [7:0]        lnk_rst_n;
  logic              ring_clk = 1'b0;
  logic              ring_rst_n;

  // INPUTS
  logic [1:0]        ha_credit_return = '0;
  logic [127:0]      ha_trk_occ = '0;
  logic [7:0]        lnk_flit_valid = '0;
  logic [7:0][543:0] lnk_flit = '0;
  logic              ring_in_valid = 1'b0;
  logic [47:0]       ring_in_data = '0;
  logic              scan_en = 1'b0;
  logic [70:0]       scan_in = '0;

  // CONTROL OUTPUTS
  logic              ha_req0_valid;
  logic              ha_req1_valid;
  logic              ha_rx_ready;
  logic [7:0][3:0]   ha_rsp_valid;
  logic [7:0][1:0]   lnk_req_credit;
  logic [7:0]        lnk_rx_ready;
  logic [7:0][3:0]   wdp_valid;
  logic [7:0][3:0]   wdp_header;
  logic              ring_out_valid;

  // Data buses are not control outputs and are not checked, since the design leaves
  // data registers without a reset. scan_out is left out too: it is tied to 0 in the
  // RTL, and after stitching it shows the last flop of a chain, which may hold data.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [103:0]      ha_req0_data;
  logic [103:0]      ha_req1_data;
  logic [7:0][127:0] ha_rsp_data;
  logic [7:0][511:0] wdp_data;
  logic [47:0]       ring_out_data;
  logic [70:0]       scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // DESIGN
  cxl_rx dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ha_req0_valid    (ha_req0_valid),
    .ha_req0_data     (ha_req0_data),
    .ha_req1_valid    (ha_req1_valid),
    .ha_req1_data     (ha_req1_data),
    .ha_credit_return (ha_credit_return),
    .ha_trk_occ       (ha_trk_occ),
    .ha_rx_ready      (ha_rx_ready),
    .ha_rsp0_valid    (ha_rsp_valid[0]),
    .ha_rsp0_data     (ha_rsp_data[0]),
    .ha_rsp1_valid    (ha_rsp_valid[1]),
    .ha_rsp1_data     (ha_rsp_data[1]),
    .ha_rsp2_valid    (ha_rsp_valid[2]),
    .ha_rsp2_data     (ha_rsp_data[2]),
    .ha_rsp3_valid    (ha_rsp_valid[3]),
    .ha_rsp3_data     (ha_rsp_data[3]),
    .ha_rsp4_valid    (ha_rsp_valid[4]),
    .ha_rsp4_data     (ha_rsp_data[4]),
    .ha_rsp5_valid    (ha_rsp_valid[5]),
    .ha_rsp5_data     (ha_rsp_data[5]),
    .ha_rsp6_valid    (ha_rsp_valid[6]),
    .ha_rsp6_data     (ha_rsp_data[6]),
    .ha_rsp7_valid    (ha_rsp_valid[7]),
    .ha_rsp7_data     (ha_rsp_data[7]),
    .lnk0_clk         (lnk_clk[0]),
    .lnk0_rst_n       (lnk_rst_n[0]),
    .lnk0_flit_valid  (lnk_flit_valid[0]),
    .lnk0_flit        (lnk_flit[0]),
    .lnk0_req_credit  (lnk_req_credit[0]),
    .lnk0_rx_ready    (lnk_rx_ready[0]),
    .wdp0_valid       (wdp_valid[0]),
    .wdp0_header      (wdp_header[0]),
    .wdp0_data        (wdp_data[0]),
    .lnk1_clk         (lnk_clk[1]),
    .lnk1_rst_n       (lnk_rst_n[1]),
    .lnk1_flit_valid  (lnk_flit_valid[1]),
    .lnk1_flit        (lnk_flit[1]),
    .lnk1_req_credit  (lnk_req_credit[1]),
    .lnk1_rx_ready    (lnk_rx_ready[1]),
    .wdp1_valid       (wdp_valid[1]),
    .wdp1_header      (wdp_header[1]),
    .wdp1_data        (wdp_data[1]),
    .lnk2_clk         (lnk_clk[2]),
    .lnk2_rst_n       (lnk_rst_n[2]),
    .lnk2_flit_valid  (lnk_flit_valid[2]),
    .lnk2_flit        (lnk_flit[2]),
    .lnk2_req_credit  (lnk_req_credit[2]),
    .lnk2_rx_ready    (lnk_rx_ready[2]),
    .wdp2_valid       (wdp_valid[2]),
    .wdp2_header      (wdp_header[2]),
    .wdp2_data        (wdp_data[2]),
    .lnk3_clk         (lnk_clk[3]),
    .lnk3_rst_n       (lnk_rst_n[3]),
    .lnk3_flit_valid  (lnk_flit_valid[3]),
    .lnk3_flit        (lnk_flit[3]),
    .lnk3_req_credit  (lnk_req_credit[3]),
    .lnk3_rx_ready    (lnk_rx_ready[3]),
    .wdp3_valid       (wdp_valid[3]),
    .wdp3_header      (wdp_header[3]),
    .wdp3_data        (wdp_data[3]),
    .lnk4_clk         (lnk_clk[4]),
    .lnk4_rst_n       (lnk_rst_n[4]),
    .lnk4_flit_valid  (lnk_flit_valid[4]),
    .lnk4_flit        (lnk_flit[4]),
    .lnk4_req_credit  (lnk_req_credit[4]),
    .lnk4_rx_ready    (lnk_rx_ready[4]),
    .wdp4_valid       (wdp_valid[4]),
    .wdp4_header      (wdp_header[4]),
    .wdp4_data        (wdp_data[4]),
    .lnk5_clk         (lnk_clk[5]),
    .lnk5_rst_n       (lnk_rst_n[5]),
    .lnk5_flit_valid  (lnk_flit_valid[5]),
    .lnk5_flit        (lnk_flit[5]),
    .lnk5_req_credit  (lnk_req_credit[5]),
    .lnk5_rx_ready    (lnk_rx_ready[5]),
    .wdp5_valid       (wdp_valid[5]),
    .wdp5_header      (wdp_header[5]),
    .wdp5_data        (wdp_data[5]),
    .lnk6_clk         (lnk_clk[6]),
    .lnk6_rst_n       (lnk_rst_n[6]),
    .lnk6_flit_valid  (lnk_flit_valid[6]),
    .lnk6_flit        (lnk_flit[6]),
    .lnk6_req_credit  (lnk_req_credit[6]),
    .lnk6_rx_ready    (lnk_rx_ready[6]),
    .wdp6_valid       (wdp_valid[6]),
    .wdp6_header      (wdp_header[6]),
    .wdp6_data        (wdp_data[6]),
    .lnk7_clk         (lnk_clk[7]),
    .lnk7_rst_n       (lnk_rst_n[7]),
    .lnk7_flit_valid  (lnk_flit_valid[7]),
    .lnk7_flit        (lnk_flit[7]),
    .lnk7_req_credit  (lnk_req_credit[7]),
    .lnk7_rx_ready    (lnk_rx_ready[7]),
    .wdp7_valid       (wdp_valid[7]),
    .wdp7_header      (wdp_header[7]),
    .wdp7_data        (wdp_data[7]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_node_id     (NODE),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // FAILURE
  // The first failure names the unknown output, or says which part of the run did not
  // happen, and ends the run with a non-zero exit.
  bit failed = 1'b0;

  task automatic fail(input string name);
    if (!failed) begin
      failed = 1'b1;
      $display("XCHECK FAIL %s %0t", name, $realtime);
      $fatal(1, "%s failed", name);
    end
  endtask

  // CLOCK GENERATION
  // The clocks are asynchronous, so each starts at its own phase.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_link_clock
    initial begin
      #(0.11 + 0.23 * p);
      forever begin
        #(LINK_PERIOD / 2.0);
        lnk_clk[p] = ~lnk_clk[p];
      end
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // RESET
  // The resets fall from X at time zero with a nonblocking assignment, so that every
  // reset synchronizer is already waiting and sees the asynchronous assertion. Each is
  // released at a falling edge of its own clock, away from its synchronizer's edge.
  initial begin
    core_rst_n <= 1'b0;
    lnk_rst_n <= '0;
    ring_rst_n <= 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  for (genvar p = 0; p < 8; p++) begin : g_link_reset
    initial begin
      repeat (RESET_CYCLES) @(posedge lnk_clk[p]);
      @(negedge lnk_clk[p]);
      lnk_rst_n[p] = 1'b1;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CORE CHECK
  // Each domain is checked from SETTLE_CYCLES rising edges of its own clock after its
  // reset pin rises, which covers the two synchronizer edges, the output register and
  // one spare. Outputs change on the rising edge and are sampled at the falling edge.
  int core_checked;

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    forever begin
      @(negedge core_clk);
      if ($isunknown(ha_req0_valid)) fail("ha_req0_valid");
      if ($isunknown(ha_req1_valid)) fail("ha_req1_valid");
      if ($isunknown(ha_rx_ready)) fail("ha_rx_ready");
      for (int p = 0; p < 8; p++) begin
        if ($isunknown(ha_rsp_valid[p])) fail($sformatf("ha_rsp%0d_valid", p));
      end
      core_checked++;
    end
  end

  // LINK CHECK
  int link_checked [8];

  for (genvar p = 0; p < 8; p++) begin : g_link_check
    initial begin
      wait (lnk_rst_n[p] === 1'b1);
      repeat (SETTLE_CYCLES) @(posedge lnk_clk[p]);
      forever begin
        @(negedge lnk_clk[p]);
        if ($isunknown(lnk_req_credit[p])) fail($sformatf("lnk%0d_req_credit", p));
        if ($isunknown(lnk_rx_ready[p])) fail($sformatf("lnk%0d_rx_ready", p));
        if ($isunknown(wdp_valid[p])) fail($sformatf("wdp%0d_valid", p));
        if ($isunknown(wdp_header[p])) fail($sformatf("wdp%0d_header", p));
        link_checked[p]++;
      end
    end
  end

  // RING CHECK
  int ring_checked;

  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      if ($isunknown(ring_out_valid)) fail("ring_out_valid");
      ring_checked++;
    end
  end

  // HOME AGENT
  // Four credits on each channel once the core side is ready.
  initial begin
    wait (core_rst_n === 1'b1 && ha_rx_ready === 1'b1);
    @(negedge core_clk);
    ha_credit_return = 2'b11;
    repeat (4) @(negedge core_clk);
    ha_credit_return = 2'b00;
  end

  // TRAFFIC
  // One flit on port 0 with a request, a response, a data header and data, sent in
  // the link cycle after the first credit is seen. The field values are arbitrary.
  logic [95:0]  request = {3'd0, 5'd3, 12'h5A1, 1'b0, 46'h1234_5678_9AB, 29'h0ABC_DEF};
  logic [31:0]  response = 32'h2C45_6789;
  logic [127:0] data_header = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  logic [127:0] data = 128'hA5A5_5A5A_0F0F_F0F0_3333_CCCC_5555_AAAA;
  bit           flit_sent = 1'b0;

  initial begin
    wait (lnk_rst_n[0] === 1'b1 && lnk_rx_ready[0] === 1'b1);
    do begin
      @(negedge lnk_clk[0]);
    end while (lnk_req_credit[0] == 2'd0);
    @(negedge lnk_clk[0]);
    lnk_flit[0] = {16'h0, data, data_header, 96'h0, response, 32'h0, request, 16'h08D1};
    lnk_flit_valid[0] = 1'b1;
    flit_sent = 1'b1;
    @(negedge lnk_clk[0]);
    lnk_flit_valid[0] = 1'b0;
    lnk_flit[0] = '0;
  end

  // A read of ID on the ring, addressed to this node.
  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (SETTLE_CYCLES + 4) @(negedge ring_clk);
    ring_in_data = {1'b0, 1'b0, NODE, 8'h00, 32'h0};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // TRAFFIC SEEN
  int requests_seen;
  int responses_seen;
  int data_seen;
  int ring_seen;

  always @(negedge core_clk) begin
    if (ha_req0_valid === 1'b1 && ha_req0_data[95:0] == request) requests_seen++;
    if (ha_req1_valid === 1'b1 && ha_req1_data[95:0] == request) requests_seen++;
    if (ha_rsp_valid[0] === 4'b0010 && ha_rsp_data[0][63:32] == response) responses_seen++;
  end

  always @(negedge lnk_clk[0]) begin
    if (wdp_valid[0] === 4'b1100 && wdp_header[0] === 4'b0100 && wdp_data[0][511:256] == {data, data_header}) begin
      data_seen++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data == {1'b1, 1'b0, NODE, 8'h00, 32'hC1D2_0001}) ring_seen++;
  end

  // END OF RUN
  // A run that checked too few cycles, or whose traffic did not come out, fails
  // rather than pass on a check that did not happen.
  int link_fewest;

  initial begin
    $timeformat(-9, 3, "ns", 0);
    #(RUN_NS);
    link_fewest = link_checked[0];
    for (int p = 1; p < 8; p++) begin
      if (link_checked[p] < link_fewest) link_fewest = link_checked[p];
    end
    $display("XCHECK cycles checked core %0d link %0d ring %0d", core_checked, link_fewest, ring_checked);
    $display("XCHECK traffic requests %0d responses %0d data %0d ring %0d", requests_seen, responses_seen, data_seen,
             ring_seen);
    if (core_checked < CORE_CHECKS) fail("too_few_core_cycles");
    if (link_fewest < LINK_CHECKS) fail("too_few_link_cycles");
    if (ring_checked < RING_CHECKS) fail("too_few_ring_cycles");
    if (!flit_sent) fail("no_credit_for_flit");
    if (requests_seen != 1) fail("request_count");
    if (responses_seen != 1) fail("response_count");
    if (data_seen != 1) fail("write_data_count");
    if (ring_seen != 1) fail("ring_response_count");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
