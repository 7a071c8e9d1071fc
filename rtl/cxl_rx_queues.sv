// Request queues of the top level: input buffers, banks, head buffers and scheduler.
module cxl_rx_queues (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       in_valid,
  input  logic [8*104-1:0] in_data,
  output logic [7:0]       in_ready,
  output logic [7:0]       entered,
  output logic [8*9-1:0]   fill,
  output logic [7:0]       buffer_empty,
  input  logic [1:0]       ha_credit_return,
  output logic             ha_req0_valid,
  output logic [103:0]     ha_req0_data,
  output logic             ha_req1_valid,
  output logic [103:0]     ha_req1_data,
  input  logic             inject_arm,
  input  logic [1:0]       inject_mode,
  input  logic [6:0]       inject_bit,
  output logic [7:0]       corrected,
  output logic [7:0]       uncorrected,
  output logic [1:0]       channel_saturated,
  output logic [8*16-1:0]  residence
);

  logic [15:0]      cycle_count;    // arrival tag source
  logic [7:0]       head_valid;
  logic [8*104-1:0] head_data;
  logic [7:0]       pop;
  logic [7:0]       write_want;
  logic [8*3-1:0]   write_bank;
  logic [8*8-1:0]   write_row;
  logic [7:0]       bypass;
  logic [7:0]       bank_read;
  logic [8*8-1:0]   read_row;
  logic [7:0]       read_pending;
  logic [8*8-1:0]   head_select;
  logic [8*8-1:0]   write_grant;
  logic [7:0]       bank_write;
  logic [7:0]       port_write;
  logic [7:0]       inject;
  logic [103:0]     inject_mask;
  logic [8*120-1:0] bank_word;
  logic [7:0]       head_nonempty;
  logic [8*120-1:0] head_word;
  logic [7:0]       grant0;
  logic [7:0]       grant1;
  logic [2*16-1:0]  issue_tag;
  logic [2*3-1:0]   issue_device;

  // ARRIVAL TAG COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // INPUT BUFFERS
  assign pop = port_write | bypass;

  for (genvar p = 0; p < 8; p++) begin : g_port
    queue_input_buffer u_input (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (in_valid[p]),
      .in_data      (in_data[p*104 +: 104]),
      .in_ready     (in_ready[p]),
      .pop          (pop[p]),
      .head_valid   (head_valid[p]),
      .head_data    (head_data[p*104 +: 104]),
      .buffer_empty (buffer_empty[p])
    );
  end

  // QUEUE CONTROL
  queue_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .port_write   (port_write),
    .grant        (grant0 | grant1),
    .write_want   (write_want),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .bypass       (bypass),
    .bank_read    (bank_read),
    .read_row     (read_row),
    .read_pending (read_pending),
    .head_select  (head_select),
    .entered      (entered),
    .fill         (fill)
  );

  queue_write_arbiter u_write_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_want  (write_want),
    .write_bank  (write_bank),
    .bank_read   (bank_read),
    .write_grant (write_grant),
    .bank_write  (bank_write),
    .port_write  (port_write)
  );

  queue_inject u_inject (
    .clk        (clk),
    .rst_n      (rst_n),
    .arm        (inject_arm),
    .mode       (inject_mode),
    .position   (inject_bit),
    .bank_write (bank_write),
    .inject     (inject),
    .mask       (inject_mask)
  );

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    queue_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read         (bank_read[b]),
      .read_row     (read_row[b*8 +: 8]),
      .read_pending (read_pending[b]),
      .write_grant  (write_grant[b*8 +: 8]),
      .write_row    (write_row),
      .port_data    (head_data),
      .arrival_tag  (cycle_count),
      .inject       (inject[b]),
      .inject_mask  (inject_mask),
      .word         (bank_word[b*120 +: 120]),
      .corrected    (corrected[b]),
      .uncorrected  (uncorrected[b])
    );
  end

  // HEAD BUFFERS
  for (genvar d = 0; d < 8; d++) begin : g_head
    queue_head_buffer u_head (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bank_select (head_select[d*8 +: 8]),
      .bank_word   (bank_word),
      .bypass      (bypass[d]),
      .bypass_data (head_data[d*104 +: 104]),
      .arrival_tag (cycle_count),
      .grant       (grant0[d] || grant1[d]),
      .nonempty    (head_nonempty[d]),
      .head_word   (head_word[d*120 +: 120])
    );
  end

  // SCHEDULER AND CHANNELS
  queue_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .nonempty          (head_nonempty),
    .credit_return     (ha_credit_return),
    .grant0            (grant0),
    .grant1            (grant1),
    .channel_saturated (channel_saturated)
  );

  queue_channel u_channel0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .grant     (grant0),
    .head_word (head_word),
    .valid     (ha_req0_valid),
    .data      (ha_req0_data),
    .tag       (issue_tag[15:0]),
    .device    (issue_device[2:0])
  );

  queue_channel u_channel1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .grant     (grant1),
    .head_word (head_word),
    .valid     (ha_req1_valid),
    .data      (ha_req1_data),
    .tag       (issue_tag[31:16]),
    .device    (issue_device[5:3])
  );

  queue_residence u_residence (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle_count (cycle_count),
    .entered     (pop),
    .valid       ({ha_req1_valid, ha_req0_valid}),
    .tag         (issue_tag),
    .device      (issue_device),
    .residence   (residence)
  );

endmodule
