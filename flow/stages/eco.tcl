source flow/lib/stage.tcl
source flow/stages/eco_wires.tcl
set ::clock_tree_built 1
open_stage 5_route {SS FF}
set_dont_use $kit_dont_use
set reports $build/reports
set block [ord::get_db_block]

# GRID REPAIR
# The rails along the macros' halo edges are connected to the grid here
# (flow/stages/edge_rails.tcl), where changing the floorplan's grid would
# mean routing the whole level again. The new straps and via stacks are
# obstructions for the router, which then moves any wire that they touch.
source flow/stages/edge_rails.tcl
set grid_patched [connect_edge_rails]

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

# RULE WIDTHS
# A layer's width table (LEF58_WIDTHTABLE) lists the only widths that its
# wires may take, and its RECTONLY rule lets no shape but a rectangle stand.
# A wire of a non-default rule whose width is not in the table cannot meet
# a via or a wire of the layer's own width without a shape that is not a
# rectangle, so the detailed route leaves a Rect Only violation there on
# every try (for example twice M5's width, 0.048 um, where the table
# allows 0.024 and 0.12 um). The route's DRC report names the nets: a rule
# that such nets carry gets the layer's own width on the violation's layer,
# its spacing kept, and every net of that rule is routed again. Returns the
# names of those nets.
proc eco_rule_widths {drc_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {![file exists $drc_file]} {
    utl::error FLW 85 "Rule widths: $drc_file does not exist."
  }
  set channel [open $drc_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set type ""
  set nets {}
  set violations 0
  set boxes 0
  set found [dict create]
  foreach line $lines {
    if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
      set nets {}
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap token [regexp -all -inline {net:\S+} $sources] {string range $token 4 end}]
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)$} $line -> layer_name]} {
      incr boxes
      if {$type eq "Rect Only"} {
        foreach name $nets {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            utl::error FLW 86 "Rule widths: net $name of $drc_file is not in the database."
          }
          set rule [$net getNonDefaultRule]
          if {$rule ne "NULL"} {
            dict incr found [list [$rule getName] $layer_name]
          }
        }
      }
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 87 "Rule widths: a line of $drc_file is not understood: $line"
    }
  }
  if {$boxes != $violations} {
    utl::error FLW 87 "Rule widths: $drc_file has $violations violations but $boxes boxes."
  }
  set rules [dict create]
  dict for {key count} $found {
    lassign $key rule_name layer_name
    set rule [$block findNonDefaultRule $rule_name]
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    set width [$layer_rule getWidth]
    if {$width == [$layer getWidth]} {
      utl::warn FLW 88 "Rule widths: $count Rect Only violations on nets of rule $rule_name on $layer_name, whose width there is the layer's own; left."
      continue
    }
    $layer_rule setWidth [$layer getWidth]
    dict set rules $rule_name 1
    utl::info FLW 89 "Rule widths: $count Rect Only violations on nets of rule $rule_name on $layer_name; its width there goes from [ord::dbu_to_microns $width] to [ord::dbu_to_microns [$layer getWidth]] um, its spacing [ord::dbu_to_microns [$layer_rule getSpacing]] um stays."
  }
  set names {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [dict exists $rules [$rule getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}
set rule_nets [eco_rule_widths $reports/5_route_drc.rpt]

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

# CROSSING HOLD MARGIN
# Flat timing reads a partition's clock-to-output from the partition's own
# netlist and parasitics, where this level reads it from the partition's
# timing view. In the seventh routing run of the top, the one flat hold miss
# (-0.3 ps at FF, a partition output into a register of the top) stood 9.5 ps
# below this level's figure for the same path. A level may set
# eco_crossing_hold_margin (ps): the ECO then adds it to the hold
# uncertainty at the clock pins of the registers and SRAMs that a partition
# output reaches, for its own repairs only. A pin's uncertainty replaces the
# clock's, so the pins get the level's hold uncertainty for all clocks, read
# from its functional constraints, plus the margin; one crossing endpoint's
# slack shows that the margin took effect. The reports after the ECO are
# made without it.
proc crossing_clock_pins {} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cxl_rx_port"} {
      lappend outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
  set clock_pins [dict create]
  set ::crossing_probe ""
  if {[llength $outputs]} {
    set paths [find_timing_paths -through $outputs -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      foreach clock_pin [get_pins -quiet [list $name/CLK $name/clk]] {
        dict set clock_pins [get_full_name $clock_pin] 1
        set ::crossing_probe [get_full_name $pin]
      }
    }
  }
  return [dict keys $clock_pins]
}
proc hold_slack_at {pin} {
  return [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min] 0] slack]
}
set crossing_pins {}
if {[info exists eco_crossing_hold_margin] && $::env(ECO) ne "0"} {
  set crossing_pins [crossing_clock_pins]
  if {![llength $crossing_pins]} {
    utl::error FLW 67 "Crossing hold margin: no register or SRAM clock pin is reached from a partition output."
  }
  set sdc_file constraints/$level\_func.sdc
  set found [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} [read [open $sdc_file]]]
  if {[llength $found] != 2} {
    utl::error FLW 69 "Crossing hold margin: $sdc_file has no single hold uncertainty for all clocks."
  }
  set probe_before [hold_slack_at $crossing_probe]
  set_clock_uncertainty -hold [expr {[lindex $found 1] + $eco_crossing_hold_margin}] [get_pins $crossing_pins]
  set probe_after [hold_slack_at $crossing_probe]
  if {abs($probe_before - $probe_after - $eco_crossing_hold_margin) > 0.01} {
    utl::error FLW 70 "Crossing hold margin: hold slack at $crossing_probe moved from [format %.2f $probe_before] to [format %.2f $probe_after] ps, not by the margin."
  }
  utl::info FLW 68 "Crossing hold margin: [format %.1f $eco_crossing_hold_margin] ps added at [llength $crossing_pins] clock pins reached from partition outputs, for the ECO's repairs."
}

set hold_before [worst_slack_of min]
set setup_before [worst_slack_of max]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::info FLW 50 "Routed database: worst setup slack [format %.1f $setup_before] ps, worst hold slack [format %.1f $hold_before] ps, $slew_before slew and $cap_before capacitance violations."
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_eco_electrical_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_2_eco_hold_before.txt

# FLAVOR SWAPS
# The kit draws each cell in three threshold-voltage flavors with the same
# outline and the same pins; they differ only in their implant layers. A
# swap between flavors therefore keeps the placement and every wire, and the
# extracted parasitics stay valid. The flavors, slowest first.
set flavor_order {R L SL}

# The next flavor of a master, one step faster (1) or slower (-1), or "".
proc flavor_step {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem tag]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavor_order $tag] + $step}]
  if {$index < 0 || $index >= [llength $::flavor_order]} {
    return ""
  }
  set name $stem[lindex $::flavor_order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

# Only combinational cells off the clock network are swapped: a flop's or a
# clock buffer's flavor moves every path that it clocks.
proc flavor_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The worst slack of the kind given (max or min) at a cell's outputs.
proc output_slack {inst delay} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName /]] slack_$delay]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A path's endpoint, as a pin or a port.
proc endpoint_object {path} {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  set pins [get_pins -quiet $name]
  return [expr {[llength $pins] ? $pins : [get_ports $name]}]
}

# Swaps flavors on the worst paths of the kind given until each endpoint
# reaches the target slack: max (setup) to a faster flavor, min (hold) to a
# slower one. A swap stands only if it raises its endpoint's slack and
# leaves the other kind of slack at the cell's outputs at the floor or
# above, or no worse where it was below. Returns the number of swaps.
proc swap_flavors {delay target floor {rounds 8}} {
  set step [expr {$delay eq "max" ? 1 : -1}]
  set other [expr {$delay eq "max" ? "min" : "max"}]
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # A path's objects lapse once a cell is replaced, so each path is read
    # into names first.
    set work {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $target -sort_by_slack] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend work [endpoint_object $path] $cells
    }
    set made 0
    set tried [dict create]
    foreach {end cells} $work {
      set slack [get_property $end slack_$delay]
      foreach name $cells {
        if {$slack >= $target} {
          break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $tried $name] || ![flavor_swappable $inst]} {
          continue
        }
        dict set tried $name 1
        set master [[$inst getMaster] getName]
        set next [flavor_step $master $step]
        if {$next eq ""} {
          continue
        }
        set other_before [output_slack $inst $other]
        set cell [get_cells $name]
        replace_cell $cell $next
        set new_slack [get_property $end slack_$delay]
        set other_after [output_slack $inst $other]
        if {$new_slack > $slack + 0.05 && ($other_after >= $floor || $other_after >= $other_before)} {
          set slack $new_slack
          incr swaps
          incr made
        } else {
          replace_cell $cell $master
        }
      }
    }
    utl::info FLW 56 "Flavor swaps for [expr {$delay eq "max" ? "setup" : "hold"}], round $round: [expr {[llength $work] / 2}] endpoints under [format %.1f $target] ps, $made swaps."
    if {!$made} {
      break
    }
  }
  return $swaps
}

# TIMING ECO
# Flavor swaps come first, as they change no wire: setup misses to a faster
# flavor up to the setup margin, keeping hold at the cells' outputs at the
# hold margin, then hold misses to a slower flavor up to the hold margin,
# keeping setup at the setup margin. Only if a miss is left does the ECO
# add or resize cells and route again.
# Margins, in percent, of the electrical repair: a level may set its own.
foreach {name default} {eco_slew_margin 20 eco_cap_margin 10} {
  if {![info exists $name]} {
    set $name $default
  }
}
set electrical_before [expr {$slew_before + $cap_before}]
set repair [expr {($hold_before < 0 || $setup_before < 0 || $electrical_before > 0) && $::env(ECO) ne "0"}]
set wired [expr {$grid_patched || [llength $rule_nets]}]
set swaps 0
set setup_swapped $setup_before
set hold_swapped $hold_before
if {$repair} {
  if {$setup_before < 0} {
    incr swaps [swap_flavors max $setup_margin $hold_margin]
  }
  if {[worst_slack_of min] < 0} {
    incr swaps [swap_flavors min $hold_margin $setup_margin]
  }
  set setup_swapped [worst_slack_of max]
  set hold_swapped [worst_slack_of min]
  utl::info FLW 57 "Flavor swaps: $swaps cells, worst setup slack [format %.1f $setup_swapped] ps, worst hold slack [format %.1f $hold_swapped] ps."
  set wired [expr {$wired || $setup_swapped < 0 || $hold_swapped < 0 || $electrical_before > 0}]
}

# Slew and capacitance misses are then repaired, with the level's margin
# against the difference between this extraction and sign-off's, then
# setup misses without cloning gates or removing buffers, then hold
# misses. Cells that neither repair added nor resized are locked
# while the placer legalizes the rest, so that only those move. Each net
# whose pins changed, or that reaches a resized cell, loses its wires and is
# routed again; the rest of the wiring stays.
if {$wired} {
  lassign [eco_snapshot] old_masters old_pins
  global_route -start_incremental
  if {$repair && $electrical_before > 0} {
    # repair_design leaves clock nets alone.
    eco_split_long_wires CLOCK
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    utl::info FLW 59 "Electrical ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left."
  }
  if {$repair && [worst_slack_of max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal
  }
  if {$repair && [worst_slack_of min] < 0} {
    repair_hold $hold_margin
  }
  lassign [eco_legalize $old_masters] resized changed
  utl::info FLW 54 "Timing ECO: [llength $resized] cells resized."
  # Pins on which an earlier try of this stage stopped with DRT-1231, one a
  # line in $build/5_2_eco_access.txt (the Makefile collects them from the
  # log), have their nets routed again from the start too.
  set touched [eco_strip_wires $old_pins $resized $changed $build/5_2_eco_access.txt]
  utl::info FLW 51 "Timing ECO: $touched nets to route again."
  foreach name $rule_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 97 "Rule widths: [llength $rule_nets] nets of the changed rules to route again."
  eco_route 5_2_eco
} elseif {$repair} {
  utl::info FLW 58 "Timing ECO: $swaps flavor swaps, no wire changed."
} elseif {$::env(ECO) eq "0"} {
  utl::warn FLW 55 "Timing ECO: left out (ECO=0), the routed database passes unrepaired."
} else {
  utl::info FLW 52 "Timing ECO: no miss on the routed database, nothing changed."
}

save_stage 5_2_eco

# REPORTS
if {$repair || $wired} {
  write_def $build/5_2_eco.def
  extract_parasitics_to $build/5_2_eco.spef
  if {[llength $crossing_pins]} {
    unset_clock_uncertainty -hold [get_pins $crossing_pins]
  }
  read_flow_constraints
  report_stage 5_2_eco $build/5_2_eco.def
  set summary [open $reports/5_2_eco_summary.txt a]
  puts $summary "\nbefore the ECO: worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps"
  puts $summary "slew and capacitance violations before the ECO: $slew_before and $cap_before; after it: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
  puts $summary "flavor swaps: $swaps cells, then worst setup [format %.1f $setup_swapped] ps, worst hold [format %.1f $hold_swapped] ps"
  puts $summary "grid repair: $grid_patched straps extended onto the rails along halo edges"
  puts $summary "rule widths: [llength $rule_nets] nets routed again under a rule whose width was off its layer's table"
  if {$wired} {
    puts $summary "detailed route at $::env(THREADS) threads, [drt::detailed_route_num_drvs] DRC violations"
  } else {
    puts $summary "no wire changed"
  }
  close $summary
}
