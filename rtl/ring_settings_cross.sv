// Settings bundle crossing from the ring clock to the core clock.
module ring_settings_cross (
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic [153:0]   ring_settings,
  output logic           ring_load,
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           ring_running,   // ring reset released, seen on core_clk
  output logic [8*9-1:0] queue_limit,
  output logic [8*9-1:0] tracker_limit,
  output logic [1:0]     inject_mode,
  output logic [6:0]     inject_bit,
  output logic           inject_arm,
  output logic           settings_valid
);

  logic [153:0] hold;            // ring_clk, stable while a transfer is pending
  logic         request;         // ring_clk toggle
  logic         acknowledge_ring;
  logic         request_core;
  logic         acknowledge;     // core_clk toggle
  logic         capture;
  logic [152:0] settings;
  logic         last_sequence;
  logic         reference_seen;  // first bundle after a core reset captured
  logic         arming_mode;

  // RING SIDE SENDER
  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  assign ring_load = ring_rst_n && (acknowledge_ring == request);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (ring_load) begin
      request <= !request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      hold <= ring_settings;
    end
  end

  // CORE SIDE RECEIVER
  // The acknowledge bit is cleared by a ring reset only, and a core reset just freezes
  // it. A short core reset that cleared it would look like an acknowledge to the ring,
  // which could then reload the hold register while the core is sampling it.
  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = ring_running && core_rst_n && (request_core != acknowledge);

  always_ff @(posedge core_clk) begin
    if (!ring_running) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      settings <= hold[152:0];
    end
  end

  // VALID AND INJECTION ARM
  // The ring loads the hold register as soon as the previous transfer is acknowledged, so
  // the first bundle captured after a core reset was loaded before the reset ended and
  // can carry limits older than the ring's. It only sets the reference sequence bit. The
  // settings are valid, and a bundle can arm an injection, from the second capture on,
  // whose bundle the ring loaded after the first was acknowledged. A ring reset can also
  // flip the sequence bit, but it clears the mode, so the mode check keeps it from arming.
  assign arming_mode = (hold[145:144] == 2'd1) || (hold[145:144] == 2'd2);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reference_seen <= 1'b0;
      settings_valid <= 1'b0;
      last_sequence  <= 1'b0;
      inject_arm     <= 1'b0;
    end else begin
      inject_arm <= capture && reference_seen && arming_mode && (hold[153] != last_sequence);
      if (capture) begin
        reference_seen <= 1'b1;
        settings_valid <= reference_seen;
        last_sequence  <= hold[153];
      end
    end
  end

  // OUTPUT FIELDS
  assign queue_limit   = settings[71:0];
  assign tracker_limit = settings[143:72];
  assign inject_mode   = settings[145:144];
  assign inject_bit    = settings[152:146];

endmodule
