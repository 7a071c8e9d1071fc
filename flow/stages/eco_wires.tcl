# Placement and wiring steps of an ECO round on a routed database, shared by
# the first round (flow/stages/eco.tcl) and the second (flow/stages/eco2.tcl).

# The master of every instance and the pins of every net, before the
# repairs.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    dict set pins [$net getName] [eco_net_pins $net]
  }
  return [list $masters $pins]
}

proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Cells that the repairs neither added nor resized are locked while the
# placer legalizes the rest, so that only those move. Returns the resized
# instances and the names of the new or resized ones.
proc eco_legalize {masters} {
  set block [ord::get_db_block]
  set locked {}
  set resized {}
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set changed $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [list $resized $changed]
}

# The nets to route again: each net whose pins changed or that reaches a
# resized cell, and the signal nets of the cells that abut a new or resized
# cell in its row, since such a cell can take the access point that its
# neighbour's old wires used (DRT-1231). Pins listed in access_file, where
# an earlier try of the round stopped with DRT-1231, add their nets. Each of
# these nets loses its wires. Returns the number of nets.
proc eco_strip_wires {pins resized changed access_file} {
  set block [ord::get_db_block]
  set stripped [dict create]
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set stripped [$net getName] 1
      }
    }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i] x0 x1 inst
      if {![dict exists $changed [$inst getName]]} {
        continue
      }
      foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
        if {$j < 0 || $j >= [llength $cells]} {
          continue
        }
        lassign [lindex $cells $j] other_x0 other_x1 other
        if {[dict exists $changed [$other getName]] || ($j < $i && $other_x1 < $x0) || ($j > $i && $other_x0 > $x1)} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set stripped [$net getName] 1
          }
        }
        incr neighbours
      }
    }
  }
  utl::info FLW 72 "ECO round: $neighbours abutting neighbours of new or resized cells get their signal nets routed again."
  if {[file exists $access_file]} {
    set channel [open $access_file]
    set access_pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin $access_pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 73 "Pin $pin from $access_file is not in the database."
      }
      dict set stripped [[$iterm getNet] getName] 1
    }
    utl::info FLW 74 "ECO round: [llength $access_pins] pins without an access point in an earlier try get their nets routed again."
  }
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net] || [dict exists $stripped $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  return $touched
}

# Global routing of the stripped nets, then detailed routing, with the
# round's reports named after its stage.
proc eco_route {stage} {
  set reports $::build/reports
  global_route -end_incremental -verbose
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  check_antennas -report_file $reports/${stage}_antennas.txt
  check_placement -verbose
  global_connect
  check_supplies
}

# LONG WIRES
# A net of the given type (CLOCK or SIGNAL) whose input-pin or output-port
# loads miss the slew limit on the extraction gets a buffer halfway between
# its driver and those loads, which then drives them: each half of the wire
# then has about a quarter of its slew. repair_design leaves clock nets
# alone, and judges each signal net on its own estimate, which knows
# nothing of the routed wires, so a long routed wire whose slew misses the
# limit on the extraction escapes it. The buffer is the driver's own master
# where the driver is a buffer, and a BUFx4 otherwise. Returns the number of
# buffers added, each named clock_slew_buffer (clock nets) or
# long_wire_buffer (signal nets) with a number.
proc eco_split_long_wires {type} {
  set block [ord::get_db_block]
  tee -quiet -variable text {report_check_types -max_slew -violators -no_line_splits}
  set loads [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] -> x y
      set kind pin
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set kind port
    }
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      continue
    }
    dict set loads [$net getName] $name [list $x $y $kind]
  }
  set added 0
  dict for {name net_loads} $loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 80 "Net $name has no driving cell; its slew is left."
      continue
    }
    set sum_x 0
    set sum_y 0
    set pins {}
    set ports 0
    dict for {load place} $net_loads {
      lassign $place x y kind
      incr sum_x $x
      incr sum_y $y
      if {$kind eq "pin"} {
        lappend pins $load
      } else {
        incr ports
      }
    }
    set count [dict size $net_loads]
    if {$ports && ([llength $pins] || [llength [$net getITerms]] > 1)} {
      utl::warn FLW 81 "Net $name drives an output port and cells; its slew is left."
      continue
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / $count) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / $count) / 2}]]
    set master [[$driver getInst] getMaster]
    set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : [kit_cell BUFx4]}]
    set load_args [expr {[llength $pins] ? [list -load_pins [get_pins $pins]] : {}}]
    set prefix [expr {$type eq "CLOCK" ? "clock_slew" : "long_wire"}]
    insert_buffer -buffer_cell $cell -net [get_nets $name] {*}$load_args -location [list $x $y] \
      -buffer_name ${prefix}_buffer -net_name ${prefix}_net
    utl::info FLW 82 "Net $name: a $cell halfway to its $count loads over the slew limit."
    incr added
  }
  return $added
}
