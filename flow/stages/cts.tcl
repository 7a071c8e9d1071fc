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

# Each SRAM gets a clock buffer of its own beside its clock pin. It is fed
# from the same net as the nearest leaf buffer of the SRAM's own clock that
# clocks flops and whose path from the root passes no clock gate, so the
# SRAM is clocked about as that leaf's registers are. Hung straight on a
# leaf, with up to 53 um of wire to its 25 fF pin, an SRAM of the top came
# at 628 ps at SS, against 546 ps at the latest register. Buffers swapped
# on one built tree gave the farthest SRAM 593 ps with a BUFx4 at the pin,
# 576 ps with a BUFx8, 573 ps with a BUFx12, and 623 ps with a BUFx12
# beside the leaf buffer, driving the long wire.
set sram_clock_buffer [kit_cell BUFx12]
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
    lappend leaves [list $inst {*}[$inst getLocation] $root]
  }
}
set master [[ord::get_db] findMaster $sram_clock_buffer]
set number 0
foreach entry $sram_clock_pins {
  lassign $entry pin clock_net
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_[incr number]]
  set net [odb::dbNet_create $block sram_clock_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 51 "[[$pin getInst] getName] clocked by [$buffer getName] from [$feed getName], ahead of [$best getName] [ord::dbu_to_microns $best_distance] um away"
}
global_connect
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
