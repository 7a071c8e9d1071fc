source flow/lib/kit.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/setup.tcl
source flow/$level/clock.tcl
file mkdir $build/reports

set_thread_count $::env(THREADS)

# With more than one corner, each is a scene of its own. A level's macros
# have a view per corner.
proc read_liberty_files {{corners SS}} {
  # The kit's Liberty has timing groups on output pins, which OpenSTA skips.
  suppress_message STA 1212
  set ::corners $corners
  set corner_args {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    set files [kit_liberty_files $corner]
    if {[info exists ::macro_liberty_files]} {
      lappend files {*}[dict get $::macro_liberty_files $corner]
    }
    foreach file $files {
      read_liberty {*}$corner_args $file
    }
  }
}

# A name in the constraints that matches nothing is an error: OpenSTA only
# warns about it.
proc read_constraints {mode {file ""}} {
  if {$file eq ""} {
    set file constraints/$::level\_$mode.sdc
  }
  tee -variable messages [list read_sdc $file]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "$file: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# The scan enable is left free in the flow. Held by case analysis, its net
# would get no port buffer and no fanout repair, and the shift paths no hold
# repair. Its own setup paths are then left out: every mode of sign-off holds
# the enable constant, and the tester gives it cycles to settle between shift
# and capture, so a late enable is no reason to resize logic.
#
# A level may list, in hold_released_inputs, input ports whose hold its
# timer can't judge, with its reason. The flow then adds no hold buffers on
# them, and another check must time their hold.
proc read_flow_constraints {} {
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {[info exists ::hold_released_inputs]} {
    set_false_path -hold -from [get_ports $::hold_released_inputs]
  }
}

# Once ::clock_tree_built is set, the constraints measure port budgets from
# the mean clock arrival. They are read again whenever the parasitics change
# much, so that the reference register stays the one nearest the mean.
proc open_stage {name {corners SS}} {
  read_liberty_files $corners
  read_db $::build/$name.odb
  read_flow_constraints
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Asynchronous inputs have no input delay, only a set_max_delay, so the
# check for inputs without delay is left out.
# A level may name pins, in unconstrained_pins, that check_setup lists as
# unconstrained although their rising edge is timed. Such a pin passes only
# while a path to its rising edge is found. Pins in released_pins carry a
# constant that the caller has released, and so have no check.
proc check_constraints {{released_pins {}}} {
  tee -variable messages [list check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks -no_output_delay]
  if {[string trim $messages] ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
  tee -variable messages [list check_setup -verbose -unconstrained_endpoints]
  set patterns [expr {[info exists ::unconstrained_pins] ? $::unconstrained_pins : {}}]
  set unexplained {}
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
      continue
    }
    set name [string trim $line]
    if {$name in $released_pins} {
      continue
    }
    set timed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set timed [llength [find_timing_paths -path_delay max -rise_to [get_pins $name]]]
        break
      }
    }
    if {!$timed} {
      lappend unexplained $name
    }
  }
  if {[llength $unexplained]} {
    utl::error FLW 2 "check_setup is not clean: [llength $unexplained] unconstrained endpoints, the first [lindex $unexplained 0]"
  }
}

# The grid of the floorplan is checked in a session of its own, with the
# cells not yet placed left out: in the session that built the grid, the
# check of the top ran for many minutes. A level that sets power_grid_check
# to floorplan checks its grid there only, as a check of the placed top
# takes 10 to 25 minutes a net. Its later stages check the supply pins of
# every cell, and check_placement puts every cell on a row and its rails.
proc check_supplies {{stage ""}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 3 "$unconnected supply pins are unconnected"
  }
  if {$stage eq "floorplan"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -floorplanning
    }
    return
  }
  if {[info exists ::power_grid_check] && $::power_grid_check eq "floorplan"} {
    utl::info FLW 12 "Supply grid checked on the floorplan only."
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 4 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 6 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 7 "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

# The timer reads extracted parasitics only from a SPEF, one read for each
# corner. Extraction also drops the router's patches from the database, so
# it comes after the database is saved.
proc extract_parasitics_to {spef} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Hold buffers get a name of their own, so that their share of the area
# can be counted at every later stage.
proc repair_hold {margin} {
  set block [ord::get_db_block]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  if {[info exists ::hold_buffer_cells]} {
    unset_dont_use [lmap cell $::hold_buffer_cells {kit_cell $cell}]
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  if {[info exists ::hold_buffer_cells]} {
    set_dont_use [lmap cell $::hold_buffer_cells {kit_cell $cell}]
  }
  set count 0
  set number 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      continue
    }
    while {[$block findInst hold_buffer_[incr number]] ne "NULL"} {}
    $inst rename hold_buffer_$number
    incr count
  }
  utl::info FLW 40 "Hold repair: $count buffers added."
}

proc save_stage {name} {
  write_db $::build/$name.odb.part
  file rename -force $::build/$name.odb.part $::build/$name.odb
}

# Worst slack, total negative slack and failing endpoints of one clock's
# paths, at one corner.
proc clock_slack {clock delay corner} {
  set corner_args [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack {*}$corner_args]
  if {![llength $paths]} {
    return {}
  }
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [get_property [lindex $paths 0] slack] $total $failing]
}

# Without a picture file the stage's DEF is written for it.
proc report_stage {stage {picture_def ""}} {
  set reports $::build/reports
  set summary [open $reports/${stage}_summary.txt w]
  set corners [expr {[info exists ::corners] ? $::corners : {SS}}]
  set setup_corner [expr {[llength $corners] > 1 ? [lindex $corners 0] : ""}]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

  # SETUP AND HOLD
  # Setup is judged at the first corner, hold at every corner.
  puts $summary [format "%-9s %-5s %-6s %9s %11s %8s" clock check corner "WNS ps" "TNS ps" failing]
  foreach clock $clocks {
    report_checks -path_delay max -group_path_count 5 -path_group $clock -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$clock.txt
    set checks [list max $setup_corner]
    foreach corner $corners {
      lappend checks min [expr {[llength $corners] > 1 ? $corner : ""}]
    }
    foreach {delay corner} $checks {
      set result [clock_slack $clock $delay $corner]
      if {![llength $result]} {
        continue
      }
      lassign $result worst total failing
      puts $summary [format "%-9s %-5s %-6s %9.1f %11.1f %8d" $clock [expr {$delay eq "max" ? "setup" : "hold"}] \
        [expr {$corner eq "" ? [lindex $corners 0] : $corner}] $worst $total $failing]
    }
  }
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_hold.txt

  puts $summary "\nWorst setup paths"
  set paths [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 2] {
    set clocks_of_path {}
    foreach end {startpoint_clock endpoint_clock} {
      set clock [get_property $path $end]
      lappend clocks_of_path [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    }
    puts $summary [format "%8.1f ps  %s (%s) to %s (%s)" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [lindex $clocks_of_path 0] \
      [get_full_name [get_property $path endpoint]] [lindex $clocks_of_path 1]]
  }

  # CLOCK TREE
  # Insertion is the early arrival at the first register and the late one
  # at the last, with derates, so the skew is pessimistic. Targets and
  # limits are the level's clock settings.
  if {[[lindex [all_clocks] 0] is_propagated]} {
    puts $summary [format "\n%-9s %-6s %14s %14s %8s %17s %11s" clock corner "insertion min" "insertion max" \
      skew "insertion target" "skew limit"]
    foreach clock $clocks {
      set target [expr {[dict exists $::clock_insertion_target $clock] ? [dict get $::clock_insertion_target $clock] : "-"}]
      set limit [expr {[dict exists $::clock_skew_limit $clock] ? [dict get $::clock_skew_limit $clock] : "-"}]
      foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
        tee -variable text -quiet [list report_clock_latency -clocks $clock {*}$corner_args -digits 1]
        if {[regexp {rise -> rise.*?([-\d.]+)\s+([-\d.]+)\s+latency\s+([-\d.]+)\s+skew} $text -> early late skew]} {
          puts $summary [format "%-9s %-6s %11.1f ps %11.1f ps %5.1f ps %17s %11s" $clock $corner $early $late \
            $skew $target $limit]
        }
      }
    }
  }

  # CELLS
  # Hold buffers carry the prefix that the clock tree stage gives them.
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set fill 0
  set slvt 0
  set tap_area 0.0
  set cell_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $inst_area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $inst_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold_buffer* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $inst_area}]
    }
  }
  set core [$block getCoreArea]
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  puts $summary [format "\ncells %d, taps and end caps %d, fill %d" $cells $taps $fill]
  puts $summary [format "area of cells %.1f um2, with taps and end caps %.1f um2" $cell_area \
    [expr {$cell_area + $tap_area}]]
  puts $summary [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $tap_area) / ($core_width * $core_height)}]]
  puts $summary [format "SLVT cells %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $summary [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_buffers $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  close $summary
  report_design_area

  # PICTURE
  if {$picture_def eq ""} {
    set picture_def $::build/$stage.def
    write_def $picture_def
  }
  set lef_files [kit_lef_files]
  if {[info exists ::macro_lef_files]} {
    lappend lef_files {*}$::macro_lef_files
  }
  exec klayout -b -r scripts/layout_image.py -rd def=$picture_def \
    -rd lefs=[join $lef_files ,] -rd image=$reports/$stage.png
}
