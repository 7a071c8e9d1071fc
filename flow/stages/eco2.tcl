source flow/lib/stage.tcl
source flow/stages/eco_wires.tcl
set ::clock_tree_built 1
open_stage 5_2_eco {SS FF}
set_dont_use $kit_dont_use
set reports $build/reports
set stage 5_3_eco2

# SECOND ECO ROUND
# The first round repairs on the route stage's extraction, on which the
# cells that it adds have no wires yet, and then routes thousands of nets
# again. On the top's eighth routing run that routing left a setup miss of
# -22.5 ps on a path that the first round had not touched, three hold misses
# of down to -8.7 ps at FF and two slew misses (runs/top_route.rst). This
# round repairs what is left, on the first round's extraction, with the
# level's setup, hold and slew margins. It leaves out the first round's grid
# repair, which is done, and its crossing hold margin: flat timing of the
# first round's database put no path from a partition among its five worst
# hold paths, and the margin would reach the hundreds of crossing endpoints
# that the first round brought to it.
foreach corner $corners {
  read_spef -corner $corner $build/5_2_eco.spef
}
read_flow_constraints
foreach {name default} {eco_slew_margin 20 eco_cap_margin 10} {
  if {![info exists $name]} {
    set $name $default
  }
}

proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
}
proc endpoints_under {delay margin} {
  return [llength [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1]]
}

# CLOCK LEAVES ACROSS AN SRAM
# The builder clusters a leaf's registers by distance alone, so a leaf can
# have its driver on one side of an SRAM and sinks on the other. Its wire
# then goes round the SRAM on the lower layers: on the tenth run's global
# routes nine of bank 3's registers saw 110 ps of slew at TT against the 60 ps
# limit. The sinks across an SRAM from their driver get a copy of the driver
# at their centre, fed from the driver's own input net, so that only one pin
# is reached round the SRAM. A driver left with no sink is removed.
# The move stays off. On the twelfth run the round with it moved 47 leaves
# and, once routed, raised core_clk insertion from 573.0 to 608.8 ps at SS
# and left 223 hold misses, down to -46.0 ps at FF, where one region tap's
# stage took 117.5 ps; the copies join their drivers' input nets, which are
# then routed again, and the round's repairs see them without wires. Which
# of those nets delayed the tap was not traced. The tree stage splits a
# leaf whose clock pins see high slew (flow/stages/clock_tree.tcl).
set move_clock_leaves_across 0
proc clock_leaves_across_srams {} {
  set block [ord::get_db_block]
  set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] &&
    [[$inst getMaster] getName] ne "cxl_rx_port" ? [$inst getBBox] : [continue]}}]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstDriverInst]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set across 0
      foreach box $srams {
        if {min($x, $driver_x) < [$box xMin] && max($x, $driver_x) > [$box xMax] &&
            (($y > [$box yMin] && $y < [$box yMax]) || ($driver_y > [$box yMin] && $driver_y < [$box yMax]))} {
          set across 1
        }
      }
      if {$across && [[[$iterm getInst] getMaster] isSequential]} {
        lappend far $iterm
      } else {
        incr near
      }
    }
    if {[llength $far]} {
      lappend leaves [list $net $driver $far $near]
    }
  }
  return $leaves
}

proc move_clock_leaves {leaves} {
  set block [ord::get_db_block]
  set number 0
  foreach leaf $leaves {
    lassign $leaf net driver far near
    set x [expr {int([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 0}]] / [llength $far])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 1}]] / [llength $far])}]
    set copy [odb::dbInst_create $block [$driver getMaster] clock_sram_side_[incr number]]
    set copy_net [odb::dbNet_create $block clock_sram_side_[set number]_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::info FLW 83 [format "Clock leaf %s: %d sinks across an SRAM from its driver moved to %s" [$net getName] \
      [llength $far] [$copy getName]]
    if {!$near} {
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $number
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set setup_under [endpoints_under max $setup_margin]
set hold_under [endpoints_under min $hold_margin]
utl::info FLW 71 "First round's database: worst setup slack [format %.1f $setup_before] ps ($setup_under endpoints under [format %.1f $setup_margin] ps), worst hold slack [format %.1f $hold_before] ps ($hold_under endpoints under [format %.1f $hold_margin] ps), $slew_before slew and $cap_before capacitance violations."
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_before.txt
report_checks -path_delay min -slack_max $hold_margin -group_path_count 100 -format end > $reports/${stage}_hold_before.txt
report_checks -path_delay max -slack_max $setup_margin -group_path_count 100 -format end > $reports/${stage}_setup_before.txt

# Slew and capacitance first, with long wires split (flow/stages/eco_wires.tcl),
# then setup without cloning gates or removing buffers, then hold, as in the
# first round; only new and resized cells move, and only their nets and
# their neighbours' are routed again.
set leaves_across [expr {$move_clock_leaves_across ? [clock_leaves_across_srams] : {}}]
set repair [expr {($setup_before < 0 || $hold_before < 0 || $slew_before + $cap_before > 0 || [llength $leaves_across])
  && $::env(ECO) ne "0"}]
set changed_cells 0
if {$repair} {
  lassign [eco_snapshot] masters pins
  global_route -start_incremental
  # The timer drops the extraction of each net whose pins change, so the
  # repairs below see the moved leaves without their wires.
  move_clock_leaves $leaves_across
  utl::info FLW 84 "ECO round: [llength $leaves_across] clock leaves get a driver on the far side of an SRAM."
  if {$slew_before + $cap_before > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set split [eco_split_long_wires SIGNAL]
    utl::info FLW 75 "ECO round: $split long wires split; [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left on the estimate."
  }
  # The estimate gives the nets that the round adds no wires, so the round
  # repairs up to margins, not only what misses. On the eighth run, a buffer
  # that repair_design put on bank 7's read path gained 28.5 ps there and
  # 13.5 ps once routed, so setup takes the level's margin for repairs ahead
  # of detailed routing (route_setup_margin) where it has one.
  set round_setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $setup_margin}]
  if {[worst_slack max] < $round_setup_margin} {
    repair_timing -setup -setup_margin $round_setup_margin -skip_gate_cloning -skip_buffer_removal
  }
  if {[worst_slack min] < $hold_margin} {
    repair_hold $hold_margin
  }
  lassign [eco_legalize $masters] resized changed
  set changed_cells [dict size $changed]
  utl::info FLW 76 "ECO round: $changed_cells cells added or resized, [llength $resized] of them resized."
  set touched [eco_strip_wires $pins $resized $changed $build/${stage}_access.txt]
  utl::info FLW 77 "ECO round: $touched nets to route again."
  eco_route $stage
} elseif {$::env(ECO) eq "0"} {
  utl::warn FLW 79 "ECO round: left out (ECO=0), the first round's database passes unrepaired."
} else {
  utl::info FLW 78 "ECO round: no miss on the first round's database, nothing changed."
}

save_stage $stage

# REPORTS
write_def $build/$stage.def
extract_parasitics_to $build/$stage.spef
read_flow_constraints
report_stage $stage $build/$stage.def
set summary [open $reports/${stage}_summary.txt a]
puts $summary "\nbefore the round: worst setup [format %.1f $setup_before] ps ($setup_under endpoints under the margin), worst hold [format %.1f $hold_before] ps ($hold_under endpoints under the margin)"
puts $summary "slew and capacitance violations before the round: $slew_before and $cap_before; after it: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
if {$repair} {
  puts $summary "$changed_cells cells added or resized; detailed route at $::env(THREADS) threads, [drt::detailed_route_num_drvs] DRC violations"
} else {
  puts $summary "no cell or wire changed"
}
close $summary
