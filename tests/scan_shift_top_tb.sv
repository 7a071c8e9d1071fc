// Shifts a pseudo-random pattern through every scan chain of the top netlist and its partitions.
`timescale 1ns/10ps
module scan_shift_top_tb;

  localparam int CHAINS = 71;
  localparam int PATTERN = 64;         // a quarter of the partition's, for run time
  localparam real PERIOD = 10.0;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              pattern [CHAINS][PATTERN];
  int                chain_length [CHAINS];
  int                mismatches [CHAINS];
  int                wrong;
  int                longest;
  int                seed;
  int                position;
  logic              expected;

  cxl_rx dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .ha_req0_valid(),
    .ha_req0_data(),
    .ha_req1_valid(),
    .ha_req1_data(),
    .ha_credit_return('0),
    .ha_trk_occ('0),
    .ha_rx_ready(),
    .ha_rsp0_valid(),
    .ha_rsp0_data(),
    .ha_rsp1_valid(),
    .ha_rsp1_data(),
    .ha_rsp2_valid(),
    .ha_rsp2_data(),
    .ha_rsp3_valid(),
    .ha_rsp3_data(),
    .ha_rsp4_valid(),
    .ha_rsp4_data(),
    .ha_rsp5_valid(),
    .ha_rsp5_data(),
    .ha_rsp6_valid(),
    .ha_rsp6_data(),
    .ha_rsp7_valid(),
    .ha_rsp7_data(),
    .lnk0_clk(clock),
    .lnk0_rst_n(1'b1),
    .lnk0_flit_valid(1'b0),
    .lnk0_flit('0),
    .lnk0_req_credit(),
    .lnk0_rx_ready(),
    .wdp0_valid(),
    .wdp0_header(),
    .wdp0_data(),
    .lnk1_clk(clock),
    .lnk1_rst_n(1'b1),
    .lnk1_flit_valid(1'b0),
    .lnk1_flit('0),
    .lnk1_req_credit(),
    .lnk1_rx_ready(),
    .wdp1_valid(),
    .wdp1_header(),
    .wdp1_data(),
    .lnk2_clk(clock),
    .lnk2_rst_n(1'b1),
    .lnk2_flit_valid(1'b0),
    .lnk2_flit('0),
    .lnk2_req_credit(),
    .lnk2_rx_ready(),
    .wdp2_valid(),
    .wdp2_header(),
    .wdp2_data(),
    .lnk3_clk(clock),
    .lnk3_rst_n(1'b1),
    .lnk3_flit_valid(1'b0),
    .lnk3_flit('0),
    .lnk3_req_credit(),
    .lnk3_rx_ready(),
    .wdp3_valid(),
    .wdp3_header(),
    .wdp3_data(),
    .lnk4_clk(clock),
    .lnk4_rst_n(1'b1),
    .lnk4_flit_valid(1'b0),
    .lnk4_flit('0),
    .lnk4_req_credit(),
    .lnk4_rx_ready(),
    .wdp4_valid(),
    .wdp4_header(),
    .wdp4_data(),
    .lnk5_clk(clock),
    .lnk5_rst_n(1'b1),
    .lnk5_flit_valid(1'b0),
    .lnk5_flit('0),
    .lnk5_req_credit(),
    .lnk5_rx_ready(),
    .wdp5_valid(),
    .wdp5_header(),
    .wdp5_data(),
    .lnk6_clk(clock),
    .lnk6_rst_n(1'b1),
    .lnk6_flit_valid(1'b0),
    .lnk6_flit('0),
    .lnk6_req_credit(),
    .lnk6_rx_ready(),
    .wdp6_valid(),
    .wdp6_header(),
    .wdp6_data(),
    .lnk7_clk(clock),
    .lnk7_rst_n(1'b1),
    .lnk7_flit_valid(1'b0),
    .lnk7_flit('0),
    .lnk7_req_credit(),
    .lnk7_rx_ready(),
    .wdp7_valid(),
    .wdp7_header(),
    .wdp7_data(),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
    .ring_node_id('0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each flop of a chain inverts, since SDFH has only QN, so a bit leaves
  // a chain of odd length inverted.
  initial begin
    `include "scan_lengths.svh"
    clock = 0;
    scan_in = '0;
    seed = 1;
    longest = 0;
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2) clock = 1;
      #(PERIOD / 2) clock = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - chain_length[chain];
        if (position >= 0 && position < PATTERN) begin
          expected = pattern[chain][position] ^ (chain_length[chain] % 2 == 1);
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            wrong++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, chain_length[chain],
               mismatches[chain], PATTERN);
    end
    if (wrong == 0) begin
      $display("scan shift PASS");
    end else begin
      $display("scan shift FAIL");
    end
    $finish;
  end

endmodule
