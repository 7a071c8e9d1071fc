set_units -time ps -capacitance fF

# CLOCKS
# Every clock port carries the 100 MHz shift clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name lnk${port}_clk -period 10000 [get_ports lnk${port}_clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -setup 60 [get_clocks {lnk*_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The chains shift with the enable held high.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its arcs carry 10% either way and
# its setup and hold requirements grow by 10%.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# SCAN INTERFACE
# Chains 8N to 8N+6 shift on lnkN_clk and 8N+7 on core_clk, 64 to 69 are the
# top's on core_clk and 70 on ring_clk. Half of the shift period is outside
# the block.
proc scan_ports {direction chains} {
  return [get_ports [lmap chain $chains {format "scan_%s\[%d\]" $direction $chain}]]
}
set core_chains {64 65 66 67 68 69}
for {set port 0} {$port < 8} {incr port} {
  set link_clock [at_mean_arrival lnk${port}_clk]
  set link_chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend link_chains [expr {8 * $port + $chain}]
  }
  set_input_delay {*}$link_clock -max 5000 [scan_ports in $link_chains]
  set_input_delay {*}$link_clock -min 0 [scan_ports in $link_chains]
  set_output_delay {*}$link_clock -max 5000 [scan_ports out $link_chains]
  set_output_delay {*}$link_clock -min 0 [scan_ports out $link_chains]
  lappend core_chains [expr {8 * $port + 7}]
}
set_input_delay {*}$core_clock -max 5000 [scan_ports in $core_chains]
set_input_delay {*}$core_clock -min 0 [scan_ports in $core_chains]
set_output_delay {*}$core_clock -max 5000 [scan_ports out $core_chains]
set_output_delay {*}$core_clock -min 0 [scan_ports out $core_chains]
set_input_delay {*}$ring_clock -max 5000 [scan_ports in 70]
set_input_delay {*}$ring_clock -min 0 [scan_ports in 70]
set_output_delay {*}$ring_clock -max 5000 [scan_ports out 70]
set_output_delay {*}$ring_clock -min 0 [scan_ports out 70]

# HOME AGENT INTERFACE
# Functional ports keep their functional delays, which the shift period
# covers many times over.
set home_inputs [get_ports {ha_trk_occ[*] ha_credit_return[*]}]
set_input_delay {*}$core_clock -max 560 $home_inputs
set_input_delay {*}$core_clock -min 0 $home_inputs
set home_outputs [get_ports {ha_req0_* ha_req1_* ha_rsp*_valid[*] ha_rsp*_data[*] ha_rx_ready}]
set_output_delay {*}$core_clock -max 500 $home_outputs
set_output_delay {*}$core_clock -min 0 $home_outputs

# LINK INTERFACES
for {set port 0} {$port < 8} {incr port} {
  set link_clock [at_mean_arrival lnk${port}_clk]
  set link_inputs [get_ports "lnk${port}_flit_valid lnk${port}_flit\[*\]"]
  set_input_delay {*}$link_clock -max 700 $link_inputs
  set_input_delay {*}$link_clock -min 0 $link_inputs
  set link_outputs [get_ports "lnk${port}_req_credit\[*\] lnk${port}_rx_ready wdp${port}_*"]
  set_output_delay {*}$link_clock -max 800 $link_outputs
  set_output_delay {*}$link_clock -min 0 $link_outputs
}

# RING INTERFACE
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS
# The raw resets are asynchronous and reach only reset synchronizers, here
# and in the partitions. Bound each to half the shift period, and drop the
# removal check, which an asynchronous assertion does not have. A
# partition's reset pins are bounded where they meet its timing model.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n ring_rst_n}] -to [all_registers -async_pins]
set_max_delay -ignore_clock_latency 5000 -to [get_pins {u_port*/core_rst_n u_port*/lnk_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lnk*_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The shift clocks stay asynchronous to each other. Paths between ring_clk
# and core_clk are the held settings and status bundles and the released
# ring reset, each behind a sync_cell, and are bounded to one shift period.
# Hold has no meaning between these asynchronous clocks.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
