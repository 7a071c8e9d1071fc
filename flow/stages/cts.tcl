source flow/lib/stage.tcl
open_stage 3_place {SS FF}
set_dont_use $kit_dont_use

# SRAM CLOCK PINS
# The tree builder puts SRAMs on one macro tree with the partitions, which
# clocks the SRAMs well ahead of their registers. Their clock pins leave the
# clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list [lmap buffer $clock_buffers {kit_cell $buffer}] -root_buf [kit_cell $clock_root_buffer] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]

# Each SRAM takes the nearest leaf of its own clock's tree that clocks
# flops and whose path from the root passes no clock gate.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0 ? $net : "NULL"}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[[$sink getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  set root [clock_root $net]
  if {$registers && $root ne "NULL"} {
    lappend leaves [list $net {*}[$inst getLocation] $root]
  }
}
foreach entry $sram_clock_pins {
  lassign $entry pin clock_net
  lassign [[$pin getInst] getLocation] x y
  set best ""
  foreach leaf $leaves {
    if {[lindex $leaf 3] ne $clock_net} {
      continue
    }
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "no ungated register leaf of [$clock_net getName] for [[$pin getInst] getName]"
  }
  $pin connect $best
  utl::info FLW 51 "[[$pin getInst] getName] clocked from [$best getName], [ord::dbu_to_microns $best_distance] um away"
}
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
global_connect
check_supplies

save_stage 4_cts

# REPORTS
report_stage 4_cts
