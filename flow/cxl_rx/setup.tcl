set design cxl_rx

# MACROS
# The partition's views are those that its own flow writes, one Liberty
# file a corner. The SRAM has a typical view only, used at every corner.
set partition_views build/cxl_rx_port/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set macro_lef_files [list \
  $kit_dir/lef/fakeram_256x64.lef \
  $partition_views/cxl_rx_port.lef]
set macro_liberty_files [dict create]
foreach corner {SS TT FF} {
  dict set macro_liberty_files $corner [list \
    $kit_dir/lib/NLDM/fakeram_256x64.lib \
    $partition_views/cxl_rx_port_$corner.lib]
}

# SYNTHESIS
# The partition is read from its port list alone and the SRAM from its
# Liberty, so both stay black boxes.
set synth_delay_ps 1250
set synth_blackboxes {cxl_rx_port}
set synth_macro_liberty_files [list $kit_dir/lib/NLDM/fakeram_256x64.lib]

# FLOORPLAN
set die_aspect_ratio 4.0
set core_margin 1.08
set channel_width 8.5            ;# least, before alignment
set port_buffer_rows 8           ;# under each partition, besides the halo
set macro_halo 1.08
set bank_channel_width 10.0      ;# between the pin edges of a bank's SRAMs
set bank_gap 4.32
set band_north_depth 50.0        ;# core top to the SRAM row's north edge
set tap_distance 25

# CONSTRAINTS
# The partition's timing model checks only the rising edge of its reset
# pins, the release. The falling edge asserts the reset asynchronously and
# has no check, so check_setup lists these pins as unconstrained.
set unconstrained_pins {u_port*/core_rst_n u_port*/lnk_rst_n}

# POWER GRID
# The placed grid takes too long to check at every stage.
set power_grid_check floorplan

# ROUTING
# M2 and M3 carry the pin access, and M7 the supply straps over the
# partitions.
set signal_layers M2-M7
set global_route_adjustment {M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15 M7 0.3}

# PLACEMENT
set place_density 0.35

# FINISHING
# The SRAM abstract has no layout of its own, so its cells stay empty in
# the GDS.
set fill_cells {FILLER FILLERxp5}
set macro_gds_files [list $partition_views/cxl_rx_port.gds]

# SCAN
# The top's own chains, by clock, numbered as the scan ports and stitched
# after global placement. Chains 0 to 63 are the partitions'.
set scan_chains {core_clk {64 65 66 67 68 69} ring_clk 70}
set scan_chain_limit 2000
