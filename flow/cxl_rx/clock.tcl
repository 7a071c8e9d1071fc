# CLOCK TREE
# The core_clk trunk runs from the middle of the north edge to partitions 0
# and 7, about 550 um each way, as a spine on M6 and M7, so the tree is
# estimated on M6 from placement on.
set clock_wire_layer M6
set clock_layers M5-M7

# Balanced insertion from the top's pin, its limit, and skew on balanced
# sinks, in ps. A partition's core_clk pin is a sink balanced 100 ps early,
# the insertion inside the partition. The link clocks enter their partitions
# straight from the south edge and have no tree at the top.
set clock_insertion_target {core_clk 440}
set clock_insertion_limit {core_clk 590}
set clock_partition_insertion {core_clk 100}
set clock_skew_limit {core_clk 100}

# The tree's buffers, largest at the root. The partitions' timing models
# give their clock pins the partitions' own insertion, which the builder
# counts in balancing.
set clock_buffers {BUFx4 BUFx8 BUFx12 BUFx16f}
set clock_root_buffer BUFx16f
set clock_cluster_size 30
set clock_cluster_diameter 60

# Macro sinks, the partitions' clock pins and the clock gates, share a leaf
# two at most within 30 um, and long branches get a buffer every 100 um. On
# the placed top this cut the latest arrival at SS from 603 to 558 ps.
set clock_tree_options {-macro_clustering_size 2 -macro_clustering_max_diameter 30 -distance_between_buffers 100}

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
