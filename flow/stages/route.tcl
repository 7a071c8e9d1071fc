source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage 4_cts {SS FF}
set_dont_use $kit_dont_use
set reports $build/reports

# GLOBAL ROUTE
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable global_route_log [list global_route -verbose -congestion_iterations 50 \
  -congestion_report_file $reports/5_global_route_congestion.rpt]
estimate_parasitics -global_routing
read_flow_constraints

# REPAIR AFTER GLOBAL ROUTE
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
tee -variable incremental_route_log [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/5_global_route_congestion.rpt]
write_guides $build/5_route.guide
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format end > $reports/5_global_route_setup.txt
report_checks -path_delay min -group_path_count 3 -format end > $reports/5_global_route_hold.txt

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

# Congestion comes from the router's own tables, first routing and after
# the repairs.
set summary [open $reports/5_route_summary.txt a]
foreach {name log} [list "global route" $global_route_log "global route after repair" $incremental_route_log] {
  puts $summary "\n$name"
  puts $summary [string trim [lindex [regexp -inline {Final congestion report:.*?\n\s*\n} $log] 0]]
}
puts $summary "\ndetailed route at $::env(THREADS) threads, [drt::detailed_route_num_drvs] DRC violations"
close $summary
