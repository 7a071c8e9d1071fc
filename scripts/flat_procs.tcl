set summary [list [format "%-24s %10s %10s  %s" check "figure ps" "limit ps" result]]
set failures 0
set exceptions {}

# A check that cannot run fails the session.
proc stop {message} {
  puts "flat timing: $message"
  exit 1
}

# The timer's messages from a command run in the caller's scope. An error
# still stops the script.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result options]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts $messages
    return -options $options $result
  }
  return $messages
}

# A constraint command run in the caller's scope. Any message from it stops
# the check.
proc constrain {command} {
  set messages [uplevel 1 [list capture $command]]
  if {[string trim $messages] ne ""} {
    stop "[first_line $messages]"
  }
}

proc first_line {text} {
  return [lindex [split [string trim $text] "\n"] 0]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

proc check {name figure limit passed} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  lappend ::summary [format "%-24s %10.1f %10.1f  %s" $name $figure $limit $verdict]
}

proc record_exception {text} {
  lappend ::exceptions $text
}

# Loads of a net: input pins, at either level, and output ports.
proc net_loads {net} {
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
}

# Leaf loads of a net, followed through buffers and into the partitions.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[leaf_loads [get_nets [get_full_name $pin]]]
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend loads {*}[leaf_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# The clock tree limits of a level's settings file, in ps by clock.
proc clock_settings {path} {
  source $path
  set limits [dict create insertion {} skew {}]
  if {[info exists clock_insertion_limit]} {
    dict set limits insertion $clock_insertion_limit
  }
  if {[info exists clock_skew_limit]} {
    dict set limits skew $clock_skew_limit
  }
  return $limits
}

# Register clock pins of a clock, every one on its rising edge.
proc clock_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    stop "$clock reaches no register"
  }
  set rising [all_registers -rise_clock $clock -clock_pins]
  if {[llength $rising] != [llength $pins]} {
    stop "[expr {[llength $pins] - [llength $rising]}] registers of $clock are not clocked on its rising edge"
  }
  return $pins
}

proc arrival {pin property} {
  set time [get_property $pin $property]
  if {![string is double -strict $time]} {
    stop "no clock arrival at [get_full_name $pin]: '$time'"
  }
  return $time
}

# Insertion over every sink and skew over the balanced ones, with the
# latest and earliest sinks of each region (the top or a partition).
proc measure_tree {file clock sinks balanced insertion_limit skew_limit} {
  set late [dict create]
  set early [dict create]
  foreach pin $sinks {
    dict set late [get_full_name $pin] [arrival $pin arrival_max_rise]
  }
  foreach pin $balanced {
    dict set early [get_full_name $pin] [arrival $pin arrival_min_rise]
  }
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $late] 1]
  set balanced_late [lmap pin $balanced {dict get $late [get_full_name $pin]}]
  set latest_balanced [tcl::mathfunc::max {*}$balanced_late]
  set earliest [lindex [lsort -real -stride 2 -index 1 $early] 1]
  set skew [expr {$latest_balanced - $earliest}]

  puts $file [format "%s: %d sinks, %d balanced" $clock [llength $sinks] [llength $balanced]]
  puts $file [format "  insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f), balanced %.1f to %.1f ps" \
    $latest $insertion_limit $skew $skew_limit $earliest $latest_balanced]
  puts $file [format "  late arrivals alone spread %.1f ps over the balanced sinks" \
    [expr {$latest_balanced - [tcl::mathfunc::min {*}$balanced_late]}]]
  set regions [dict create]
  foreach {name time} $late {
    set region [expr {[regexp {^(u_port\d+)/} $name -> inst] ? $inst : "top"}]
    dict update regions $region times {
      if {![info exists times]} {
        set times [list $time $time 0]
      }
      lassign $times high low count
      set times [list [expr {max($high, $time)}] [expr {min($low, $time)}] [incr count]]
    }
  }
  puts $file [format "  %-8s %6s %12s %12s" region sinks "late min" "late max"]
  dict for {region times} $regions {
    lassign $times high low count
    puts $file [format "  %-8s %6d %9.1f ps %9.1f ps" $region $count $low $high]
  }
  puts $file "  sinks for insertion only"
  foreach {name time} $late {
    if {![dict exists $early $name]} {
      puts $file [format "    %9.1f ps  %s" $time $name]
    }
  }
  puts $file "  latest sinks"
  foreach {name time} [lrange [lsort -real -decreasing -stride 2 -index 1 $late] 0 19] {
    puts $file [format "    %9.1f ps  %s" $time $name]
  }
  puts $file "  earliest balanced sinks, early"
  foreach {name time} [lrange [lsort -real -stride 2 -index 1 $early] 0 19] {
    puts $file [format "    %9.1f ps  %s" $time $name]
  }
  puts $file ""

  check "$clock insertion" $latest $insertion_limit [expr {$latest <= $insertion_limit}]
  check "$clock skew" $skew $skew_limit [expr {$skew <= $skew_limit}]
}
