source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage 5_1_groute {SS FF}
set_dont_use $kit_dont_use
set reports $build/reports

# The guides are kept in the global route's database. A database without
# them gets them from the guide file.
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
if {!$guided} {
  read_guides $build/5_route.guide
}

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so nothing is
# repaired. The check stays, so that rules added to the kit show up.
check_antennas -report_file $reports/5_route_antennas.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.txt

# CHECKS
check_placement -verbose
check_constraints
global_connect
check_supplies

save_stage 5_route

# REPORTS
write_def $build/5_route.def
extract_parasitics_to $build/5_route.spef
read_flow_constraints
report_stage 5_route $build/5_route.def

set summary [open $reports/5_route_summary.txt a]
set file [open $reports/5_global_route_summary.txt]
puts -nonewline $summary [read $file]
close $file
puts $summary "\ndetailed route at $::env(THREADS) threads, [drt::detailed_route_num_drvs] DRC violations"
close $summary
