// Largest queue residence per device, taken as requests leave on the channels.
module queue_residence (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     cycle_count,
  input  logic [7:0]      entered,     // per device, the cycle its arrival tag is taken
  input  logic [1:0]      valid,       // per channel
  input  logic [2*16-1:0] tag,
  input  logic [2*3-1:0]  device,
  output logic [8*16-1:0] residence
);

  localparam logic [1:0] GROUP_CURRENT  = 2'd0;
  localparam logic [1:0] GROUP_PREVIOUS = 2'd1;
  localparam logic [1:0] GROUP_EARLIER  = 2'd2;

  logic [15:0] sample  [2];
  logic [1:0]  group   [2];
  logic [15:0] sample_q [2];      // the leaving requests' residences, a cycle late
  logic [2:0]  device_q [2];
  logic [1:0]  valid_q;
  logic [15:0] current [2];
  logic [1:0]  larger;
  logic        period_end;
  logic [8:0]  current_count  [8];
  logic [8:0]  previous_count [8];
  logic [8:0]  earlier_count  [8];

  // ARRIVAL PERIODS
  // The 16-bit tag alone cannot tell a wait of 65,536 cycles or more. A period is one
  // turn of the cycle count. Each device's requests leave in arrival order, so three
  // counts per device say how many of its waiting requests arrived in the current
  // period, in the one before and earlier, and the request that leaves belongs to the
  // earliest group that is not empty. A device holds at most 257 requests between entry
  // and issue (its queue limit and one leaving), which nine bits hold.
  assign period_end = (cycle_count == 16'hFFFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        current_count[d]  <= 9'd0;
        previous_count[d] <= 9'd0;
        earlier_count[d]  <= 9'd0;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        logic [8:0] current_left;
        logic [8:0] previous_left;
        logic [8:0] earlier_left;
        current_left  = current_count[d] + {8'd0, entered[d]};
        previous_left = previous_count[d];
        earlier_left  = earlier_count[d];
        for (int c = 0; c < 2; c++) begin
          if (valid[c] && (device[c*3 +: 3] == 3'(d))) begin
            case (group[c])
              GROUP_EARLIER:  earlier_left  = earlier_left - 9'd1;
              GROUP_PREVIOUS: previous_left = previous_left - 9'd1;
              default:        current_left  = current_left - 9'd1;
            endcase
          end
        end
        if (period_end) begin
          current_count[d]  <= 9'd0;
          previous_count[d] <= current_left;
          earlier_count[d]  <= earlier_left + previous_left;
        end else begin
          current_count[d]  <= current_left;
          previous_count[d] <= previous_left;
          earlier_count[d]  <= earlier_left;
        end
      end
    end
  end

  // SAMPLE
  // A request of the earlier group has waited more than 65,536 cycles, and one of the
  // previous group 65,536 cycles or more when the count has come round to its tag. Both
  // saturate at 65,535. Otherwise the 16-bit difference is the wait.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (earlier_count[device[c*3 +: 3]] != 9'd0) begin
        group[c] = GROUP_EARLIER;
      end else if (previous_count[device[c*3 +: 3]] != 9'd0) begin
        group[c] = GROUP_PREVIOUS;
      end else begin
        group[c] = GROUP_CURRENT;
      end
      if ((group[c] == GROUP_EARLIER)
          || ((group[c] == GROUP_PREVIOUS) && (cycle_count >= tag[c*16 +: 16]))) begin
        sample[c] = 16'hFFFF;
      end else begin
        sample[c] = cycle_count - tag[c*16 +: 16];
      end
    end
  end

  // The comparison with the device maximum is a cycle later, to keep it off the
  // path from the channel registers through the subtraction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      sample_q[c] <= sample[c];
      device_q[c] <= device[c*3 +: 3];
    end
  end

  // DEVICE MAXIMUM
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      current[c] = residence[device_q[c]*16 +: 16];
      larger[c]  = valid_q[c] && (sample_q[c] > current[c]);
    end
  end

  // Both channels never carry the same device in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residence <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        for (int c = 0; c < 2; c++) begin
          if (larger[c] && (device_q[c] == 3'(d))) begin
            residence[d*16 +: 16] <= sample_q[c];
          end
        end
      end
    end
  end

endmodule
