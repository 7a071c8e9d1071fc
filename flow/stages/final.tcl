source flow/lib/stage.tcl
set ::clock_tree_built 1
# The last ECO round's database: the Makefile names it (LAST_ECO), since a
# level may take a second round.
open_stage $::env(LAST_ECO) {SS FF}

# REGISTER ARRAY NAMES
source flow/stages/array_names.tcl
puts "array_names: [rename_array_flops $build/array_names.txt] flops renamed"

# FILL
# A gap is filled in the threshold voltage of its neighbours, so the fillers
# of every flavour are offered.
set fillers {}
foreach tag $kit_vt_tags {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

save_stage 6_final
write_def $build/6_final.def

# GDS
# Cells stay instances of the kit's layouts, and a level's macros of their
# own GDS. The kit ships its fakeram SRAMs as abstracts with no layout, so
# their cells stay empty.
set lef_files [kit_lef_files]
set gds_files [lmap tag $kit_vt_tags {set tag $kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds}]
if {[info exists macro_lef_files]} {
  lappend lef_files {*}$macro_lef_files
  lappend gds_files {*}$macro_gds_files
}
exec klayout -b -r scripts/stream_gds.py -rd tech=$kit_dir/KLayout/asap7.lyt -rd design=$design \
  -rd def=$build/6_final.def -rd lefs=[join $lef_files ,] -rd gds=[join $gds_files ,] \
  -rd empty=fakeram_* \
  -rd out=$build/6_final.gds.part >@ stdout
file rename -force $build/6_final.gds.part $build/6_final.gds

# REPORTS
extract_parasitics_to $build/6_final.spef
read_flow_constraints
report_stage 6_final $build/6_final.def
