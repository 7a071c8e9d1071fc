source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage 5_route {SS FF}
set_dont_use $kit_dont_use
set reports $build/reports
set block [ord::get_db_block]

# NAMES
# A gate that the resizer cloned takes its original's hierarchical name
# behind a prefix, so its path names a parent that does not exist, and
# neither the SPEF reader nor a netlist reader finds it. Such instances and
# nets get a name without hierarchy.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^clone} $name] && [string first / $name] >= 0} {
    $object rename [regsub -all {[][/\\.]+} $name _]
    incr renamed
  }
}
utl::info FLW 53 "Renamed $renamed cloned instances and nets."

# TIMING ON THE ROUTED DATABASE
# The route stage's extraction is read at both corners. The SDC is read
# again after it, so that the port budgets count from the routed arrivals.
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
read_flow_constraints

proc worst_slack_of {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
}

set hold_before [worst_slack_of min]
set setup_before [worst_slack_of max]
utl::info FLW 50 "Routed database: worst setup slack [format %.1f $setup_before] ps, worst hold slack [format %.1f $hold_before] ps."
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_2_eco_hold_before.txt

# TIMING ECO
# Setup misses are repaired first, without cloning gates or removing
# buffers, then hold misses. Cells that neither repair added nor resized are
# locked while the placer legalizes the rest, so that only those move. Each
# net whose pins changed, or that reaches a resized cell, loses its wires
# and is routed again; the rest of the wiring stays.
set repair [expr {($hold_before < 0 || $setup_before < 0) && $::env(ECO) ne "0"}]
if {$repair} {
  set old_masters [dict create]
  set old_pins [dict create]
  foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    dict set old_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }

  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal
  }
  repair_hold $hold_margin
  set locked {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
      continue
    }
    if {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 54 "Timing ECO: [llength $resized] cells resized."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set stripped [dict create]
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set stripped [$net getName] 1
      }
    }
  }
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins
        || [dict exists $stripped $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  utl::info FLW 51 "Timing ECO: $touched nets to route again."
  global_route -end_incremental -verbose
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/5_2_eco_antennas.txt
  check_placement -verbose
  global_connect
  check_supplies
} elseif {$::env(ECO) eq "0"} {
  utl::warn FLW 55 "Timing ECO: left out (ECO=0), the routed database passes unrepaired."
} else {
  utl::info FLW 52 "Timing ECO: no miss on the routed database, nothing changed."
}

save_stage 5_2_eco

# REPORTS
if {$repair} {
  write_def $build/5_2_eco.def
  extract_parasitics_to $build/5_2_eco.spef
  read_flow_constraints
  report_stage 5_2_eco $build/5_2_eco.def
  set summary [open $reports/5_2_eco_summary.txt a]
  puts $summary "\nbefore the ECO: worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps"
  puts $summary "detailed route at $::env(THREADS) threads, [drt::detailed_route_num_drvs] DRC violations"
  close $summary
}
