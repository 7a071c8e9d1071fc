source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage 6_final
set views $build/views
file mkdir $views

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set physical_cells [list [kit_cell TAPCELL]]
foreach tag $kit_vt_tags {
  foreach cell $fill_cells {
    lappend physical_cells ${cell}_ASAP7_75t_$tag
  }
}
write_verilog -remove_cells $physical_cells $views/$design.v

# PARASITICS
# The kit has one set of extraction rules, so the final stage's SPEF serves
# every corner.
file copy -force $build/6_final.spef $views/$design.spef

# LAYOUT
file copy -force $build/6_final.gds $views/$design.gds
