// Link-side flit register, slot unpacking and request credit check.
module port_link_rx (
  input  logic              lnk_clk,
  input  logic              lnk_reset_n,
  input  logic              lnk_run,
  input  logic              lnk_run_next,
  input  logic              lnk_adopt,
  input  logic              lnk_flit_valid,
  input  logic [11:0]       lnk_flit_header,  // slot types
  input  logic [511:0]      lnk_flit_slots,
  input  logic [1:0]        credit_granted,   // credits shown to the device last cycle
  output logic [6:0]        balance,
  output logic [2:0]        accepted_count,
  output logic [2:0]        dropped_count,
  output logic [3:0]        lane_write,
  output logic [3:0][92:0]  lane_data,
  output logic              response_write,
  output logic [131:0]      response_entry,
  output logic [3:0]        wdp_valid,
  output logic [3:0]        wdp_header,
  output logic [511:0]      wdp_data
);

  localparam logic [2:0] TYPE_REQUEST     = 3'd1;
  localparam logic [2:0] TYPE_RESPONSE    = 3'd2;
  localparam logic [2:0] TYPE_DATA_HEADER = 3'd3;
  localparam logic [2:0] TYPE_DATA        = 3'd4;

  logic               flit_valid;
  logic [11:0]        flit_header;
  logic [3:0][127:0]  flit_slot;
  logic               flit_taken;
  logic [3:0][2:0]    slot_type;
  logic [3:0]         is_request;
  logic [3:0][1:0]    request_rank;
  logic [2:0]         request_count;
  logic [3:0]         accept;
  logic [3:0][1:0]    slot_lane;
  logic [1:0]         turn;
  logic [3:0][3:0]    lane_select;
  logic [3:0]         response_mask;
  logic [3:0]         data_slot;
  logic [3:0]         header_slot;

  // FLIT REGISTER
  always_ff @(posedge lnk_clk) begin
    if (!lnk_reset_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= lnk_flit_valid && lnk_run;
    end
  end

  always_ff @(posedge lnk_clk) begin
    flit_header <= lnk_flit_header;
    flit_slot   <= lnk_flit_slots;
  end

  // SLOT TYPES
  assign flit_taken = flit_valid && lnk_run;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_type[slot]     = flit_header[3*slot+2:3*slot];
    assign is_request[slot]    = flit_taken && slot_type[slot] == TYPE_REQUEST;
    assign response_mask[slot] = flit_taken && slot_type[slot] == TYPE_RESPONSE;
    assign header_slot[slot]   = flit_valid && slot_type[slot] == TYPE_DATA_HEADER;
    assign data_slot[slot]     = header_slot[slot] || (flit_valid && slot_type[slot] == TYPE_DATA);
  end

  // CREDIT CHECK
  // Requests are taken in slot order while the balance lasts, and the k-th accepted
  // request of the flit goes to lane turn + k.
  assign request_rank[0] = 2'd0;
  assign request_rank[1] = {1'b0, is_request[0]};
  assign request_rank[2] = {1'b0, is_request[0]} + {1'b0, is_request[1]};
  assign request_rank[3] = {1'b0, is_request[0]} + {1'b0, is_request[1]} + {1'b0, is_request[2]};
  assign request_count   = {1'b0, request_rank[3]} + {2'd0, is_request[3]};

  for (genvar slot = 0; slot < 4; slot++) begin : g_accept
    assign accept[slot]    = is_request[slot] && {5'd0, request_rank[slot]} < balance;
    assign slot_lane[slot] = turn + request_rank[slot];
  end

  assign accepted_count = {2'd0, accept[0]} + {2'd0, accept[1]} + {2'd0, accept[2]} + {2'd0, accept[3]};
  assign dropped_count  = request_count - accepted_count;

  // The balance is voided in the cycle that lnk_rx_ready falls.
  always_ff @(posedge lnk_clk) begin
    if (!lnk_run_next) begin
      balance <= '0;
    end else begin
      balance <= balance + {5'd0, credit_granted} - {4'd0, accepted_count};
    end
  end

  always_ff @(posedge lnk_clk) begin
    if (!lnk_reset_n || lnk_adopt) begin
      turn <= '0;
    end else begin
      turn <= turn + accepted_count[1:0];
    end
  end

  // LANE WRITE
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar slot = 0; slot < 4; slot++) begin : g_select
      assign lane_select[lane][slot] = accept[slot] && slot_lane[slot] == 2'(lane);
    end

    assign lane_write[lane] = |lane_select[lane];
    assign lane_data[lane]  = ({93{lane_select[lane][0]}} & flit_slot[0][92:0])
                            | ({93{lane_select[lane][1]}} & flit_slot[1][92:0])
                            | ({93{lane_select[lane][2]}} & flit_slot[2][92:0])
                            | ({93{lane_select[lane][3]}} & flit_slot[3][92:0]);
  end

  // RESPONSE ENTRY
  assign response_write          = |response_mask;
  assign response_entry[131:128] = response_mask;

  for (genvar slot = 0; slot < 4; slot++) begin : g_response
    assign response_entry[32*slot+31:32*slot] = flit_slot[slot][31:0];
  end

  // WRITE DATA OUTPUTS
  always_ff @(posedge lnk_clk) begin
    if (!lnk_reset_n) begin
      wdp_valid  <= '0;
      wdp_header <= '0;
    end else begin
      wdp_valid  <= data_slot;
      wdp_header <= header_slot;
    end
  end

  // A slot's data is 0 unless it holds write data, and 0 from the first edge of a link
  // reset, like its valid bit.
  for (genvar slot = 0; slot < 4; slot++) begin : g_data
    always_ff @(posedge lnk_clk) begin
      wdp_data[128*slot+127:128*slot] <= {128{data_slot[slot] && lnk_reset_n}} & flit_slot[slot];
    end
  end

endmodule
