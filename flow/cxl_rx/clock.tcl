# CLOCK TREE
# Clock wires are estimated on M6, where the trunk runs, from placement on.
set clock_wire_layer M6
set clock_layers M5-M7

# Insertion and skew limits of the top's core_clk, in ps. The partitions'
# taps aim their pins ahead of the band's registers by the partition's own
# core_clk insertion, 90 to 131 ps at SS, here its middle.
set clock_insertion_target {core_clk 440}
set clock_insertion_limit {core_clk 590}
set clock_partition_insertion {core_clk 110}
set clock_skew_limit {core_clk 100}

# TRUNK AND TAPS
# The tree is built by script (flow/stages/clock_tree.tcl). An H-tree of
# BUFx16f from the pin ends over each partition's column; each branch longer
# than clock_trunk_step gets a repeater, and each column over the SRAM row
# gets a node north of the row as well as south of it. North nodes of a
# level one earlier, fed from the repeaters, serve the deepest gated trees.
#
# Every sink belongs to the first region below whose pattern matches its
# instance. A region split by unit gets a tap for each instance that its
# pattern names, one split by column a tap for its sinks in each column
# (north of the SRAM row apart). Each tap is fed from the trunk net of its
# region's levels (root, centre, repeater, branch1, branch2, north or
# column) that lands its registers nearest the partitions' flops.
#
# On the eighth placement at SS, the latency below a tap was about 140 ps
# for a partition (its tap and its own insertion), 220 ps for the head
# buffers' gates, 200 ps for the channels' gates, 155 to 185 ps for the
# banks' gates, 160 ps for the response stages' gates and 80 to 165 ps for
# the ungated regions, so the gates with the deepest trees take trunk
# levels ahead of the partitions' columns.
set clock_trunk_buffer BUFx16f
set clock_trunk_step 150
set clock_tap_buffer BUFx16f
set clock_tap_reach 180
set clock_regions {
  partition column column           {u_port*}
  head      column {north repeater} {u_queues/g_head*/u_gate/u_icg}
  channel   column {north branch2}  {u_queues/u_channel*/u_gate/u_icg}
  bank      unit   branch2          {u_queues/g_bank*/u_gate/u_icg}
  response  column {column branch2} {u_rsp*/u_gate/u_icg}
  input     column {column branch2} {u_queues/g_port* u_queues/u_write_arbiter u_queues/u_inject u_queues/u_control u_queues/u_residence}
  credit    column {column branch2} {u_credit}
  ring      column {column branch2} {u_settings_cross u_status_cross u_ring_running u_core_reset u_corrected u_uncorrected}
  queues    column column           {u_queues ha_rx_ready_reg}
}

# A tap with more sinks than this gets a local tree from the builder, as
# does every clock gate's output. The builder's buffers, largest at the
# root, and clusters small enough for 60 ps of slew at the clock pins.
set clock_tap_direct_sinks 12
set clock_buffers {BUFx4 BUFx8 BUFx12 BUFx16f}
set clock_root_buffer BUFx16f
set clock_cluster_size 20
set clock_cluster_diameter 40

# A leaf whose clock pins see more slew than this at SS on the estimated
# wires is split in two (flow/stages/clock_tree.tcl). Sign-off holds clock
# pins to 60 ps at TT; the estimate at SS read the worst head buffer's leaf
# 60.2 ps at placement against 63.9 ps at TT on the global routes of the
# ninth run (top-groute-9), so the bar at SS stands below 60 ps.
set clock_leaf_slew 55

# Each bank's SRAM clock driver is fed within this reach from an ungated
# core_clk net that clocks no register or partition straight, first
# estimated by the net's arrival, this much per um of wire and the driver's
# delay.
set skew_schedule_file flow/cxl_rx/skew_schedule.tcl
set clock_sram_feed_reach 150
set clock_wire_ps_per_um 0.5
set clock_sram_driver_delay 30

# TIMING REPAIR
# Hold repair is offered the kit's hold buffers, which the platform bars
# with every other *xp* cell, as thousands of paths need more delay than
# small buffers give. In a trial on the partition it picked none of them,
# so the offer may come too late for the resizer.
#
# The link inputs go straight to the partitions' link pins. Their budgets
# count from the mean clock arrival at the registers that take them, which
# sit inside the partitions behind their link clock trees. The top's timer
# sees those registers only through the partitions' models, finds no
# register of a link clock, and counts from the ideal edge, so that every
# link input seems to miss hold by about the partition's link insertion.
# Repair of that alone took 26,945 hold buffers. The flow leaves these
# inputs' hold to the flat timing of both levels, which counts from the
# registers.
set hold_released_inputs {lnk*_flit_valid lnk*_flit[*]}
set setup_margin 10
set hold_margin 10
# The ECO repairs hold on paths from a partition output into this level's
# registers and SRAMs with 10 ps more (flow/stages/eco.tcl, crossing hold
# margin): flat timing of the seventh run read one such path 9.5 ps worse
# than this level did through the partition's timing view.
set eco_crossing_hold_margin 10
set hold_buffer_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# In the third routing run, the worst setup slack fell from +10.7 ps after
# the repairs at global route to -20.0 ps on the route stage's extraction
# (write data of a bank's SRAM, whose pins all lie on its west edge). The
# setup repair at global route therefore keeps a margin above that fall. The
# worst hold slack at FF fell from the 10 ps margin to -1.9 ps, but hold
# repair at global route reroutes each buffer as it is added, and with a
# 20 ps margin it had not ended after an hour, so hold keeps its margin.
set route_setup_margin 40
