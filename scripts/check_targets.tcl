# Holds a level's routed database to the specification's targets that the
# sign-off command does not measure. Run in openroad with LEVEL in the
# environment, and DATABASE and SPEF where they differ from the level's final
# ones. It exits 1 on any miss, and on any figure that cannot be measured.

set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/$level/6_final.spef"}]
set failures 0

proc report_check {name figure limit passed source} {
  global failures
  if {$passed eq "info"} {
    set verdict info
  } elseif {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-20s %10s %10s  %-4s  %s" $name $figure $limit $verdict $source]
}

proc percent {part whole} {
  return [format %.2f%% [expr {100.0 * $part / $whole}]]
}

# SPECIFICATION TARGETS
# Shares are in percent, times in ps.
set slvt_limit 25.0
if {$level eq "cxl_rx_port"} {
  set hold_limit 8.0
  set signal_top_layer M6
  set supply_top_layer M6
  set clock_limits {lnk_clk {insertion 350.0 skew 80.0}}
} elseif {$level eq "cxl_rx"} {
  set hold_limit 10.0
  set signal_top_layer M7
  set supply_top_layer M7
  set clock_limits {}
} else {
  report_check level - - 0 "no targets for $level"
  exit 1
}

if {![file isfile $database]} {
  report_check database missing - 0 $database
  exit 1
}

# DATABASE AND TIMING VIEWS
# The link clocks are timed on the partition only, as they have no tree at
# the top. The library comes first, as in the flow's stages.
if {[dict size $clock_limits]} {
  set ::env(BUILD) [file dirname $database]
  if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
  }
  source flow/lib/stage.tcl
  read_liberty_files SS
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CELLS
# Hold repair in the flow runs with the SS and FF corners loaded, and hold
# is worst at FF, so the buffers it adds are the repair at FF. The share
# itself is a count of cell area. The flow names each such buffer
# hold_buffer_N. A buffer that escaped the renaming keeps the resizer's name
# holdN, and the kit's HB cells are hold buffers that the flow never maps.
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER" || ![string match CORE* $type]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold_buffer_* [$inst getName]] || [regexp {^hold\d+$} [$inst getName]] ||
      [regexp {^HB\dxp67_} [$master getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

if {$cells == 0} {
  report_check standard_cells 0 - 0 "$database has no standard cells"
  exit 1
}

# Every level repairs hold, so a database without a single hold buffer has
# lost their names and cannot be measured.
set hold_share [expr {100.0 * $hold_area / $cell_area}]
report_check hold_buffer_area [percent $hold_area $cell_area] [format %.2f%% $hold_limit] \
  [expr {$hold_buffers > 0 && $hold_share <= $hold_limit}] \
  [format "%s (%d hold buffers, %.1f of %.1f um2, at FF)" $database $hold_buffers $hold_area $cell_area]

report_check slvt_cells [percent $slvt $cells] [format %.2f%% $slvt_limit] \
  [expr {100.0 * $slvt / $cells <= $slvt_limit}] "$database ($slvt of $cells cells)"

# UTILIZATION
# Only the floorplan has a target, so the routed figure is reported alone.
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macro_area}]
report_check utilization [percent [expr {$cell_area + $tap_area}] $free_area] - info \
  [format "%s (%.1f um2 of cells and taps in %.1f um2 of core outside macros)" $database \
  [expr {$cell_area + $tap_area}] $free_area]

# ROUTING LAYERS
# Every routed shape of a signal or clock net is decoded, and each via is
# counted at its upper layer.
set signal_limit [[$tech findLayer $signal_top_layer] getRoutingLevel]
set routed_nets 0
set highest 0
set above 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$operation == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    set routing_level [$layer getRoutingLevel]
    if {$routing_level > $highest} {
      set highest $routing_level
    }
    if {$routing_level > $signal_limit} {
      incr above
    }
  }
}
set highest_name [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
report_check signal_layers $highest_name $signal_top_layer [expr {$routed_nets > 0 && $above == 0}] \
  "$database ($routed_nets routed nets, $above wire elements above $signal_top_layer)"

set supply_limit [[$tech findLayer $supply_top_layer] getRoutingLevel]
set boxes 0
set highest 0
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr boxes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set routing_level [$layer getRoutingLevel]
      if {$routing_level > $highest} {
        set highest $routing_level
      }
      if {$routing_level > $supply_limit} {
        incr above
      }
    }
  }
}
set highest_name [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
report_check supply_layers $highest_name $supply_top_layer [expr {$boxes > 0 && $above == 0}] \
  "$database ($boxes special shapes, $above above $supply_top_layer)"

# LINK CLOCK TREE
# Arrivals are taken at SS on the routed parasitics, with the derates of the
# constraints. Insertion is the latest arrival at any register, and skew is
# the latest arrival less the earliest early one, so the common path's
# derate is not credited back. Port registers are never scheduled, so every
# register of the clock counts.
dict for {clock limits} $clock_limits {
  set source "$database, $spef, SS"
  set error ""
  if {![file isfile $spef]} {
    set error "SPEF missing"
  } elseif {[catch {
    tee -quiet -variable messages [list read_spef $spef]
    set warnings [regexp -all -inline -line {^\[WARNING .*$} $messages]
    if {[llength $warnings]} {
      error "[llength $warnings] warnings reading the SPEF, the first: [lindex $warnings 0]"
    }
    set ::clock_tree_built 1
    read_constraints func

    # Input ports that drive nothing have no parasitics. Any other driver
    # without them means that the SPEF is not this database's.
    tee -quiet -variable messages {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $messages -> partial]} {
      error "parasitic annotation report not understood"
    }
    set clock_ports [lmap port [get_property [get_clocks $clock] sources] {get_full_name $port}]
    set foreign {}
    foreach line [split $messages "\n"] {
      if {[regexp {^\s+(\S+)$} $line -> name] && ([string match */* $name] || $name in $clock_ports)} {
        lappend foreign $name
      }
    }
    if {$partial > 0 || [llength $foreign]} {
      error "$unannotated drivers without parasitics and $partial with part of them, among them [lindex $foreign 0]"
    }
    set_propagated_clock [all_clocks]
    set pins [all_registers -clock $clock -clock_pins]
    set rising [all_registers -rise_clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      error "no register on $clock"
    }
    if {[llength $rising] != [llength $pins]} {
      error "[expr {[llength $pins] - [llength $rising]}] registers of $clock are not clocked on its rising edge"
    }
    set latest ""
    set earliest ""
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no arrival at [get_full_name $pin]: '$late' '$early'"
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
  } message]} {
    set error $message
  }
  if {$error ne ""} {
    report_check ${clock}_insertion - [format %.0fps [dict get $limits insertion]] 0 "$source: $error"
    report_check ${clock}_skew - [format %.0fps [dict get $limits skew]] 0 "$source: $error"
    continue
  }
  report_check ${clock}_insertion [format %.1fps $latest] [format %.0fps [dict get $limits insertion]] \
    [expr {$latest <= [dict get $limits insertion]}] "$source ([llength $pins] registers, latest $latest_pin)"
  set skew [expr {$latest - $earliest}]
  report_check ${clock}_skew [format %.1fps $skew] [format %.0fps [dict get $limits skew]] \
    [expr {$skew <= [dict get $limits skew]}] [format "%s (early %.1f to late %.1f ps)" $source $earliest $latest]
}

if {$failures > 0} {
  puts "target check of $level: $failures failed"
  exit 1
}
puts "target check of $level: all passed"
exit 0
