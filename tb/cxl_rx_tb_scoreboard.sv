module cxl_rx_tb_scoreboard (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ha_req0_valid,
  input  logic [103:0] ha_req0_data,
  input  logic         ha_req1_valid,
  input  logic [103:0] ha_req1_data,
  input  logic [1:0]   ha_credit_return,
  input  logic         ha_rx_ready,
  input  logic [3:0]   ha_rsp_valid [8],
  input  logic [127:0] ha_rsp_data [8],
  input  logic         lnk_clk [8],
  input  logic         lnk_rst_n [8],
  input  logic         lnk_flit_valid [8],
  input  logic [543:0] lnk_flit [8],
  input  logic [1:0]   lnk_req_credit [8],
  input  logic         lnk_rx_ready [8],
  input  logic [3:0]   wdp_valid [8],
  input  logic [3:0]   wdp_header [8],
  input  logic [511:0] wdp_data [8],
  input  int           device_balance [8],
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  import cxl_rx_ref::*;

  typedef struct packed {
    code_word_t word;
    logic       may_vanish;
    longint     accepted_ps;
  } request_entry_t;

  typedef struct packed {
    logic [3:0]   valid;
    logic [127:0] data;
    logic         may_vanish;
    longint       accepted_ps;
  } response_entry_t;

  request_entry_t  requests [8][$];
  response_entry_t responses [8][$];

  // SETTINGS FROM THE TESTS
  bit   monitor_on = 0;
  real  core_period_ns = 1.25;
  real  link_period_ns [8] = '{2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0};
  real  vanish_margin_ns = 150.0;
  real  drop_slack_ns = 187.5;
  bit   no_credit_expected [8] = '{default: 0};
  bit   expect_core_ready_steady = 0;
  bit   expect_link_ready_steady [8] = '{default: 0};
  bit   check_request_latency = 0;

  // COUNTS
  int     accepted [8] = '{default: 0};
  int     dropped [8] = '{default: 0};
  int     issued [8] = '{default: 0};
  int     vanished [8] = '{default: 0};
  int     discarded [8] = '{default: 0};
  int     credits_granted [8] = '{default: 0};
  int     responses_seen [8] = '{default: 0};
  longint issued_total = 0;
  int     issued_channel [2] = '{0, 0};
  int     balance [8] = '{default: 0};

  // STATUS EXPECTED AT THE RING
  int          expected_drops [8] = '{default: 0};
  bit          drops_uncertain [8] = '{default: 0};
  longint      drop_burst_start_ps [8] = '{default: 0};
  int          drop_burst_count [8] = '{default: 0};
  longint      drops_shown_ps [8] = '{default: 0};   // DROPS(p) must read the full count from here on
  int          expected_corrected = 0;
  int          expected_uncorrected = 0;
  logic [31:0] expected_errors = '0;
  int          residence_bound [8] = '{default: 0};

  // LATENCIES
  real max_request_latency_ns = 0.0;
  real max_response_latency_ns = 0.0;
  real last_request_latency_ns [8] = '{default: 0.0};

  // CHANNEL CREDIT MODEL
  int channel_credit [2] = '{0, 0};
  int returns_since_reset [2] = '{0, 0};
  int issued_since_reset [2] = '{0, 0};
  int return_history [8] = '{default: 0};
  bit channel_saturated = 0;

  // RESET TRACKING
  bit          core_reset_fell = 0;
  bit          outside_core_reset = 0;
  logic [103:0] request_data_held [2];
  logic [127:0] response_data_held [8];
  logic [2:0]  core_reset_history = 3'b000;   // pin high at the last three core edges, newest in bit 0
  longint      core_reset_start_ps = 0;
  int          core_reset_generation = 0;
  int          ready_low_generation [8] = '{default: 0};
  bit          core_flush [8] = '{default: 0};
  bit          link_reset_fell [8] = '{default: 0};
  logic [2:0]  link_reset_history [8] = '{default: 3'b000};
  int          wdp_hold [8] = '{default: 3};
  logic [3:0]  wdp_valid_stage [8][2];
  logic [3:0]  wdp_header_stage [8][2];
  logic [511:0] wdp_data_stage [8][2];

  initial begin
    errors = 0;
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) begin
        wdp_valid_stage[p][s] = '0;
        wdp_header_stage[p][s] = '0;
        wdp_data_stage[p][s] = '0;
      end
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %0d ps: %s", now_ps(), reason);
    errors++;
  endfunction

  function automatic int saturate(input int value);
    return (value > COUNTER_MAX) ? COUNTER_MAX : value;
  endfunction

  // QUERIES FOR THE TESTS
  function automatic int pending_requests(input int p);
    int count;
    count = 0;
    foreach (requests[p][i]) begin
      if (!requests[p][i].may_vanish) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pending_responses(input int p);
    int count;
    count = 0;
    foreach (responses[p][i]) begin
      if (!responses[p][i].may_vanish) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pending_total();
    int count;
    count = 0;
    for (int p = 0; p < 8; p++) begin
      count += pending_requests(p) + pending_responses(p);
    end
    return count;
  endfunction

  // Expected word of the newest request of port p, as an injected error leaves it
  function automatic void expect_last_as(input int p, input code_word_t word);
    if (requests[p].size() == 0) begin
      fail($sformatf("bench: no request of port %0d to patch", p));
    end else begin
      requests[p][requests[p].size() - 1].word = word;
    end
  endfunction

  function automatic code_word_t last_request(input int p);
    return (requests[p].size() == 0) ? '0 : requests[p][requests[p].size() - 1].word;
  endfunction

  // Lost requests and responses after a drain
  function automatic void check_nothing_lost();
    for (int p = 0; p < 8; p++) begin
      if (pending_requests(p) > 0) begin
        fail($sformatf("%0d requests of port %0d never left, first %h accepted at %0d ps",
                       pending_requests(p), p, requests[p][0].word, requests[p][0].accepted_ps));
      end
      if (pending_responses(p) > 0) begin
        fail($sformatf("%0d response flits of port %0d never left, first accepted at %0d ps",
                       pending_responses(p), p, responses[p][0].accepted_ps));
      end
      requests[p].delete();
      responses[p].delete();
    end
  endfunction

  // LINK SIDE
  // The count reaches the core one step a link cycle, so a burst of n drops is shown in
  // full n link cycles after its first drop, plus the crossing and the status transfer.
  function automatic void note_drop(input int p);
    if (now_ps() > drops_shown_ps[p]) begin
      drop_burst_start_ps[p] = now_ps();
      drop_burst_count[p] = 0;
    end
    drop_burst_count[p]++;
    drops_shown_ps[p] = drop_burst_start_ps[p]
                        + longint'((real'(drop_burst_count[p]) * link_period_ns[p] + drop_slack_ns) * 1000.0);
  endfunction

  function automatic void mark_link_reset(input int p);
    longint limit;
    limit = now_ps() - longint'(vanish_margin_ns * 1000.0);
    foreach (requests[p][i]) begin
      if (requests[p][i].accepted_ps > limit) begin
        requests[p][i].may_vanish = 1'b1;
      end
    end
    foreach (responses[p][i]) begin
      if (responses[p][i].accepted_ps > limit) begin
        responses[p][i].may_vanish = 1'b1;
      end
    end
    expected_drops[p] = 0;
    drops_uncertain[p] = 0;
  endfunction

  function automatic void accept_flit(input int p, input flit_t flit);
    request_entry_t  request;
    response_entry_t response;
    logic [2:0]      kind;
    slot_t           content;

    response.valid = '0;
    response.data = '0;
    response.may_vanish = 1'b0;
    response.accepted_ps = now_ps();
    wdp_valid_stage[p][0] = '0;
    wdp_header_stage[p][0] = '0;
    wdp_data_stage[p][0] = '0;

    for (int k = 0; k < 4; k++) begin
      kind = slot_type(flit, k);
      content = slot_content(flit, k);
      case (kind)
        SLOT_REQUEST: begin
          if (balance[p] > 0) begin
            balance[p]--;
            accepted[p]++;
            if (core_flush[p]) begin
              discarded[p]++;
            end else begin
              request.word = encode(content[95:0], p);
              request.may_vanish = 1'b0;
              request.accepted_ps = now_ps();
              requests[p].push_back(request);
            end
          end else begin
            dropped[p]++;
            if (core_flush[p]) begin
              drops_uncertain[p] = 1'b1;
            end else begin
              expected_drops[p] = saturate(expected_drops[p] + 1);
              note_drop(p);
            end
          end
        end
        SLOT_RESPONSE: begin
          response.valid[k] = 1'b1;
          response.data[32 * k +: 32] = content[31:0];
        end
        SLOT_DATA_HEADER, SLOT_DATA: begin
          wdp_valid_stage[p][0][k] = 1'b1;
          wdp_header_stage[p][0][k] = (kind == SLOT_DATA_HEADER);
          wdp_data_stage[p][0][128 * k +: 128] = content;
        end
        default: begin
        end
      endcase
    end

    if (response.valid != 0 && !core_flush[p]) begin
      responses[p].push_back(response);
    end
  endfunction

  function automatic void check_write_data(input int p);
    logic [3:0]   valid;
    logic [3:0]   header;
    logic [511:0] data;
    valid = wdp_valid_stage[p][1];
    header = wdp_header_stage[p][1];
    data = wdp_data_stage[p][1];
    if (wdp_valid[p] != valid || wdp_header[p] != header) begin
      fail($sformatf("wdp%0d valid %b header %b, expected %b %b", p, wdp_valid[p], wdp_header[p], valid, header));
    end else if (valid == 0) begin
      if (wdp_data[p] != 0) begin
        fail($sformatf("wdp%0d_data not 0 in a cycle with no data slot", p));
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (valid[k] && wdp_data[p][128 * k +: 128] != data[128 * k +: 128]) begin
          fail($sformatf("wdp%0d slot %0d data %h, expected %h", p, k, wdp_data[p][128 * k +: 128],
                         data[128 * k +: 128]));
        end else if (!valid[k] && wdp_data[p][128 * k +: 128] != 0) begin
          fail($sformatf("wdp%0d slot %0d data not 0 with its valid bit at 0", p, k));
        end
      end
    end
  endfunction

  function automatic void link_edge(input int p);
    logic   ready;
    logic   in_reset;
    int     credit;
    real    since_core_reset_ns;

    ready = lnk_rx_ready[p];
    credit = int'(lnk_req_credit[p]);
    in_reset = !lnk_rst_n[p] || link_reset_fell[p];
    link_reset_fell[p] = 1'b0;

    // READY RULES
    if (ready && link_reset_history[p] != 3'b111) begin
      fail($sformatf("lnk%0d_rx_ready high during link reset or before its release took effect", p));
    end
    since_core_reset_ns = real'(now_ps() - core_reset_start_ps) / 1000.0;
    if (!ready) begin
      ready_low_generation[p] = core_reset_generation;
      core_flush[p] = 1'b0;
    end else if (ready_low_generation[p] != core_reset_generation
                 && since_core_reset_ns > 6.0 * link_period_ns[p]) begin
      fail($sformatf("lnk%0d_rx_ready still high %0.1f ns after core reset", p, since_core_reset_ns));
    end
    if (expect_link_ready_steady[p] && !ready) begin
      fail($sformatf("lnk%0d_rx_ready fell during a reset of another domain", p));
    end

    // WRITE DATA
    if (!link_reset_history[p][0]) begin
      if (wdp_valid[p] != 0 || wdp_header[p] != 0 || wdp_data[p] != 0) begin
        fail($sformatf("wdp%0d valid, header or data not 0 during link reset", p));
      end
    end else if (wdp_hold[p] > 0) begin
      wdp_hold[p]--;
    end else begin
      check_write_data(p);
    end
    wdp_valid_stage[p][1] = wdp_valid_stage[p][0];
    wdp_header_stage[p][1] = wdp_header_stage[p][0];
    wdp_data_stage[p][1] = wdp_data_stage[p][0];
    wdp_valid_stage[p][0] = '0;
    wdp_header_stage[p][0] = '0;
    wdp_data_stage[p][0] = '0;

    // FLIT AND CREDIT
    if (in_reset || !ready) begin
      balance[p] = 0;
      if (in_reset) begin
        wdp_hold[p] = 3;
      end
    end else begin
      if (lnk_flit_valid[p]) begin
        accept_flit(p, lnk_flit[p]);
      end
      if (credit != 0 && no_credit_expected[p]) begin
        fail($sformatf("lnk%0d_req_credit gave %0d credits to a port that is not eligible", p, credit));
      end
      balance[p] += credit;
      credits_granted[p] += credit;
      if (balance[p] > MAX_DEVICE_CREDITS) begin
        fail($sformatf("device %0d holds %0d credits, more than %0d", p, balance[p], MAX_DEVICE_CREDITS));
      end
      if (balance[p] != device_balance[p]) begin
        fail($sformatf("bench: device %0d model holds %0d credits, monitor %0d", p, device_balance[p], balance[p]));
      end
    end

    link_reset_history[p] = {link_reset_history[p][1:0], !in_reset};
  endfunction

  // CORE SIDE
  function automatic string describe_mismatch(input int d, input code_word_t word);
    code_word_t expected;
    expected = requests[d][0].word;
    for (int i = 1; i < requests[d].size(); i++) begin
      if (requests[d][i].word == word) begin
        return $sformatf("request %h of device %0d left ahead of %0d older ones (expected %h)", word, d, i, expected);
      end
    end
    if (word[95:0] == expected[95:0]) begin
      return $sformatf("request of device %0d has check bits %h, expected %h", d, word[103:96], expected[103:96]);
    end
    for (int p = 0; p < 8; p++) begin
      foreach (requests[p][i]) begin
        if (requests[p][i].word[92:0] == word[92:0] && p != d) begin
          return $sformatf("request %h of port %0d left with device field %0d", requests[p][i].word, p, d);
        end
      end
    end
    return $sformatf("request %h of device %0d does not match the oldest expected %h", word, d, expected);
  endfunction

  function automatic void issue(input int c, input code_word_t word);
    int  d;
    real latency_ns;

    if (channel_credit[c] <= 0) begin
      fail($sformatf("request %h left on channel %0d without a channel credit", word, c));
    end else begin
      channel_credit[c]--;
    end
    issued_channel[c]++;
    issued_since_reset[c]++;

    d = int'(word[95:93]);
    while (requests[d].size() > 0 && requests[d][0].word != word && requests[d][0].may_vanish) begin
      void'(requests[d].pop_front());
      vanished[d]++;
    end
    if (requests[d].size() == 0) begin
      fail($sformatf("request %h on channel %0d was never accepted from device %0d, or left twice", word, c, d));
      return;
    end
    if (requests[d][0].word != word) begin
      fail(describe_mismatch(d, word));
      foreach (requests[d][i]) begin
        if (requests[d][i].word == word) begin
          requests[d].delete(i);
          break;
        end
      end
      return;
    end

    latency_ns = real'(now_ps() - requests[d][0].accepted_ps) / 1000.0 - core_period_ns;
    last_request_latency_ns[d] = latency_ns;
    if (latency_ns > max_request_latency_ns) begin
      max_request_latency_ns = latency_ns;
    end
    if (int'(latency_ns / core_period_ns) + 2 > residence_bound[d]) begin
      residence_bound[d] = int'(latency_ns / core_period_ns) + 2;
    end
    if (check_request_latency && latency_ns > 3.0 * link_period_ns[d] + 12.0 * core_period_ns + 0.001) begin
      fail($sformatf("empty-queue request of device %0d took %0.3f ns from its flit to channel %0d", d, latency_ns, c));
    end
    void'(requests[d].pop_front());
    issued[d]++;
    issued_total++;
  endfunction

  function automatic void check_responses(input int p);
    logic [127:0] mask;
    real          latency_ns;
    bit           match;

    if (ha_rsp_valid[p] == 0) begin
      return;
    end
    for (int k = 0; k < 4; k++) begin
      mask[32 * k +: 32] = {32{ha_rsp_valid[p][k]}};
    end
    forever begin
      if (responses[p].size() == 0) begin
        break;
      end
      match = responses[p][0].valid == ha_rsp_valid[p]
              && (responses[p][0].data & mask) == (ha_rsp_data[p] & mask);
      if (match || !responses[p][0].may_vanish) begin
        break;
      end
      void'(responses[p].pop_front());
    end
    if (responses[p].size() == 0) begin
      fail($sformatf("ha_rsp%0d valid %b data %h was never accepted, or left twice", p, ha_rsp_valid[p], ha_rsp_data[p]));
      return;
    end
    if (responses[p][0].valid != ha_rsp_valid[p] || (responses[p][0].data & mask) != (ha_rsp_data[p] & mask)) begin
      fail($sformatf("ha_rsp%0d valid %b data %h, expected %b %h", p, ha_rsp_valid[p], ha_rsp_data[p],
                     responses[p][0].valid, responses[p][0].data));
      void'(responses[p].pop_front());
      return;
    end
    latency_ns = real'(now_ps() - responses[p][0].accepted_ps) / 1000.0 - core_period_ns;
    if (latency_ns > max_response_latency_ns) begin
      max_response_latency_ns = latency_ns;
    end
    if (latency_ns > 3.0 * link_period_ns[p] + 7.0 * core_period_ns + 0.001) begin
      fail($sformatf("response flit of port %0d took %0.3f ns from its flit to ha_rsp%0d", p, latency_ns, p));
    end
    void'(responses[p].pop_front());
    responses_seen[p]++;
  endfunction

  function automatic void purge_for_core_reset();
    for (int p = 0; p < 8; p++) begin
      discarded[p] += requests[p].size();
      requests[p].delete();
      responses[p].delete();
      expected_drops[p] = 0;
      drops_uncertain[p] = 0;
    end
    expected_corrected = 0;
    expected_uncorrected = 0;
    expected_errors = '0;
    channel_credit[0] = 0;
    channel_credit[1] = 0;
    returns_since_reset = '{0, 0};
    issued_since_reset = '{0, 0};
    return_history = '{default: 0};
    channel_saturated = 0;
  endfunction

  function automatic void core_edge();
    logic in_reset;
    int   lower_bound;

    in_reset = !core_rst_n || core_reset_fell;
    core_reset_fell = 1'b0;

    // OUTPUTS
    if (!core_reset_history[0]) begin
      if (ha_req0_valid || ha_req1_valid) begin
        fail("ha_req valid during core reset");
      end
      for (int p = 0; p < 8; p++) begin
        if (ha_rsp_valid[p] != 0) begin
          fail($sformatf("ha_rsp%0d_valid during core reset", p));
        end
      end
    end else begin
      if (ha_req0_valid && ha_req1_valid && ha_req0_data[95:93] == ha_req1_data[95:93]) begin
        fail($sformatf("device %0d got both channels in one cycle", ha_req0_data[95:93]));
      end
      if (ha_req1_valid && !ha_req0_valid && !channel_saturated) begin
        lower_bound = return_history[6] - issued_since_reset[0] - 3;
        if (lower_bound > 0) begin
          fail($sformatf("request on channel 1 alone while channel 0 held at least %0d credits", lower_bound));
        end
      end
      if (ha_req0_valid) begin
        issue(0, ha_req0_data);
      end
      if (ha_req1_valid) begin
        issue(1, ha_req1_data);
      end
      for (int p = 0; p < 8; p++) begin
        check_responses(p);
      end
    end

    // DATA HOLD WHILE NOT VALID
    if (outside_core_reset && core_reset_history == 3'b111) begin
      if (!ha_req0_valid && ha_req0_data != request_data_held[0]) begin
        fail($sformatf("ha_req0_data changed from %h to %h with valid 0", request_data_held[0], ha_req0_data));
      end
      if (!ha_req1_valid && ha_req1_data != request_data_held[1]) begin
        fail($sformatf("ha_req1_data changed from %h to %h with valid 0", request_data_held[1], ha_req1_data));
      end
      for (int p = 0; p < 8; p++) begin
        if (ha_rsp_valid[p] == 0 && ha_rsp_data[p] != response_data_held[p]) begin
          fail($sformatf("ha_rsp%0d_data changed from %h to %h with valid 0", p, response_data_held[p],
                         ha_rsp_data[p]));
        end
      end
    end
    outside_core_reset = (core_reset_history == 3'b111);
    request_data_held[0] = ha_req0_data;
    request_data_held[1] = ha_req1_data;
    response_data_held = ha_rsp_data;

    // READY
    if (ha_rx_ready && core_reset_history != 3'b111) begin
      fail("ha_rx_ready high during core reset or before its release took effect");
    end
    if (expect_core_ready_steady && !ha_rx_ready) begin
      fail("ha_rx_ready fell during a ring reset");
    end

    // CHANNEL CREDITS
    if (in_reset) begin
      purge_for_core_reset();
    end else if (ha_rx_ready) begin
      for (int c = 0; c < 2; c++) begin
        if (ha_credit_return[c]) begin
          returns_since_reset[c]++;
          if (channel_credit[c] >= CHANNEL_CREDIT_MAX) begin
            channel_saturated = 1;
            expected_errors[8 + c] = 1'b1;
          end else begin
            channel_credit[c]++;
          end
        end
      end
    end
    for (int i = 7; i > 0; i--) begin
      return_history[i] = return_history[i - 1];
    end
    return_history[0] = returns_since_reset[0];

    core_reset_history = {core_reset_history[1:0], !in_reset};
  endfunction

  // PROCESSES
  always @(negedge core_rst_n) begin
    core_reset_fell = 1'b1;
    core_reset_start_ps = now_ps();
    core_reset_generation++;
    for (int p = 0; p < 8; p++) begin
      core_flush[p] = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (monitor_on) begin
      core_edge();
    end else begin
      core_reset_history = {core_reset_history[1:0], core_rst_n};
      outside_core_reset = 0;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_link
    always @(negedge lnk_rst_n[p]) begin
      link_reset_fell[p] = 1'b1;
      mark_link_reset(p);
    end

    always @(posedge lnk_clk[p]) begin
      if (monitor_on) begin
        link_edge(p);
      end else begin
        link_reset_history[p] = {link_reset_history[p][1:0], lnk_rst_n[p]};
      end
    end
  end

endmodule
