source flow/lib/kit.tcl
source scripts/flat_procs.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

if {$mode ni {func shift} || $corner ni {SS FF}} {
  stop "mode '$mode' and corner '$corner': the mode is func or shift, the corner SS or FF"
}
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set top_sdc constraints/cxl_rx_$mode.sdc
set partition_sdc constraints/cxl_rx_port_$mode.sdc
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $top_sdc $partition_sdc] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}
set ports {0 1 2 3 4 5 6 7}

# RUN AND SCHEDULE
set schedule_path flow/cxl_rx/skew_schedule.tcl
if {[info exists ::env(SKEW_SCHEDULE)]} {
  set schedule_path $::env(SKEW_SCHEDULE)
}
set schedule [read_schedule $schedule_path]
set head [run_head $mode $corner $top_netlist $top_spef $partition_netlist $partition_spef $schedule_path]
puts "$head\n"

# LIBERTY
# The kit's Liberty has timing groups on output pins, which OpenSTA skips.
# The SRAM has a typical view only, which the constraints derate.
suppress_msg 1212
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

# NETLISTS
# The partition's netlist defines cxl_rx_port, so each u_portN links as a
# hierarchical instance. Its Liberty model is never read.
read_verilog $partition_netlist
read_verilog $top_netlist
set messages [capture {set linked [link_design -no_black_boxes cxl_rx]}]
if {!$linked || [string trim $messages] ne ""} {
  stop "the netlists do not link: [first_line $messages]"
}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] cells have no Liberty model, the first [lindex $unlinked 0]"
}
foreach port $ports {
  set inst [get_cells -quiet u_port$port]
  if {![llength $inst] || [get_property $inst ref_name] ne "cxl_rx_port" || ![get_property $inst is_hierarchical]} {
    stop "u_port$port is not a hierarchical cxl_rx_port"
  }
}

# PARASITICS
# The top's nets end at each partition's pins, where the partition's own
# nets go on, and the timer joins the two into one network.
set messages [capture {read_spef $top_spef}]
foreach port $ports {
  append messages [capture {read_spef -path u_port$port $partition_spef}]
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  stop "reading the parasitics: $line"
}

# A driver whose net reaches no load has no delay to compute, as with the
# SRAMs' unused read bits, so it may go without parasitics.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
  $annotation -> unannotated drivers partial]} {
  stop "the parasitic annotation report could not be read"
}
set unloaded {}
set missing {}
foreach name [split [string trim $drivers] "\n"] {
  set name [string trim $name]
  if {[llength [get_pins -quiet $name]] == 1} {
    set driver [get_pins $name]
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set driver [get_ports $name]
    set net [get_nets -quiet $name]
  } else {
    stop "the unannotated driver '$name' is not found"
  }
  if {[net_loads $net]} {
    lappend missing [get_full_name $driver]
  } else {
    lappend unloaded [get_full_name $driver]
  }
}
if {[llength $unloaded] + [llength $missing] != $unannotated} {
  stop "the parasitic annotation report lists [llength $unloaded] + [llength $missing] of $unannotated drivers"
}
set file [open $reports/parasitics.txt w]
puts $file "$head\n"
puts $file "Drivers without parasitics whose nets have no load: [llength $unloaded]"
puts $file [join $unloaded "\n"]
puts $file "\n$annotation"
close $file
if {[llength $missing] || $partial} {
  stop "[llength $missing] loaded nets and $partial partly annotated nets lack parasitics, see $reports/parasitics.txt"
}

# TOP CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree
# is built.
set ::clock_tree_built 1
set messages [capture {read_sdc $top_sdc}]
set_propagated_clock [all_clocks]

# PARTITION RESET PINS
# The top bounds each partition's reset pins, which are leaf pins of the
# partition's timing model but hierarchical pins here, where no path ends:
# OpenSTA warns and drops the bounds, and it takes no path delay to an
# inner leaf pin either. So each bound is restated to the leaf pins that
# the reset pin reaches through its buffers, the asynchronous pins of the
# partition's reset synchronizer. The restated bound covers the partition's
# share of the path as well, which makes it tighter than the top's, never
# looser. Only the warnings for these pins are let pass.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set restated {}
foreach {line bound patterns} [regexp -all -inline -line \
  {^set_max_delay -ignore_clock_latency (\S+) -to \[get_pins \{([^\}]*)\}\]$} [read_text $top_sdc]] {
  foreach pin [get_pins $patterns] {
    set name [get_full_name $pin]
    set reached [leaf_loads [get_nets $name]]
    foreach load $reached {
      if {![dict exists $async_pins [get_full_name $load]]} {
        stop "$name reaches [get_full_name $load], which is no synchronizer's asynchronous pin"
      }
    }
    if {![llength $reached]} {
      stop "$name reaches no asynchronous pin"
    }
    # The top's bound on this reset pin, carried on to the synchronizer that the pin reaches.
    constrain {set_max_delay -ignore_clock_latency $bound -to $reached}
    lappend restated $name
    record_exception "$name: set_max_delay -ignore_clock_latency $bound -to [llength $reached] asynchronous pins"
  }
}
foreach line [regexp -all -inline -line {^[^#]*u_port.*$} [read_text $top_sdc]] {
  if {![regexp {^set_max_delay -ignore_clock_latency \S+ -to \[get_pins \{[^\}]*\}\]$} $line]} {
    stop "$top_sdc names a partition's pin in a form that is not restated here: $line"
  }
}
foreach line [split [string trim $messages] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^Warning 1551: .*'(u_port\d/\w+)' is not a valid endpoint\.$} $line -> pin] || $pin ni $restated} {
    stop "reading $top_sdc: $line"
  }
}

# PARTITION EXCEPTIONS
# Each partition's own exceptions between its clocks, on flat names: its
# lnk_clk is lnkN_clk on u_portN. The top's constraints bound no path
# between core_clk and a link clock, and every such path runs inside one
# partition, so a bound between the two clocks keeps the partition's scope.
# The partition's reset ports and scan enable are ports of the top as well,
# which the top's constraints bound, release and hold above.
foreach line [split [read_text $partition_sdc] "\n"] {
  if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups|disable_timing|case_analysis)\M} $line]} {
    continue
  }
  if {[regexp {^(.*) -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]$} $line -> exception from to]} {
    foreach port $ports {
      set flat_from [string map [list lnk_clk lnk${port}_clk] $from]
      set flat_to [string map [list lnk_clk lnk${port}_clk] $to]
      # Crossings end in a sync_cell or in a FIFO read behind a Gray pointer, and hold has no meaning between the clocks.
      constrain {{*}$exception -from [get_clocks $flat_from] -to [get_clocks $flat_to]}
      record_exception "u_port$port: $exception -from $flat_from -to $flat_to"
    }
  } elseif {![regexp {^set_(max_delay -ignore_clock_latency \S+|false_path -hold) -from \[get_ports (core_rst_n|lnk_rst_n)\]$} $line] &&
    ![regexp {^set_case_analysis [01] \[get_ports scan_en\]$} $line]} {
    stop "$partition_sdc has an exception that is not restated here: $line"
  }
}

# SHIFT ENABLE
# OpenSTA passes no clock edge through a clock gate whose SE pin is held at
# 1, so the flops behind each open gate would go untimed. As in the flow's
# shift check, the enable is held at its leaf loads instead, through the
# buffers and into the partitions, and left free at the gates' SE pins,
# whose own check has no meaning while the enable is constant. This times
# more paths than the hold at the port, and none fewer.
set released {}
if {$mode eq "shift"} {
  set held {}
  foreach pin [leaf_loads [get_nets scan_en]] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend released [get_full_name $pin]
    } else {
      lappend held $pin
    }
  }
  constrain {unset_case_analysis [get_ports scan_en]}
  # The scan enable stays at 1, as the shift constraints hold it, at every load but the clock gates.
  constrain {set_case_analysis 1 $held}
  record_exception "scan_en: set_case_analysis 1 at [llength $held] leaf loads, free at [llength $released] clock gates"
}

# CONSTRAINT CHECKS
# In shift, the clock gates' SE pins are left free with no input delay, so
# they are the only unconstrained endpoints allowed.
set messages [capture {check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks}]
if {[string trim $messages] ne ""} {
  stop "check_setup: [first_line $messages]"
}
set messages [capture {check_setup -verbose -unconstrained_endpoints}]
set unconstrained {}
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name] && $name ni $released} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  write_text $reports/unconstrained.txt "$head\n\n[join $unconstrained "\n"]"
  stop "check_setup lists [llength $unconstrained] unconstrained endpoints, see $reports/unconstrained.txt"
}
write_sdc -no_timestamp $reports/constraints.sdc
set constraints [read_text $reports/constraints.sdc]
write_text $reports/constraints.sdc "[regsub -all -line {^} $head {# }]\n\n[string trimright $constraints]"
write_text $reports/exceptions.txt "$head\n\n[join $::exceptions "\n"]"

# SLACK
# Setup is judged at SS, hold at both corners.
set delays [expr {$corner eq "SS" ? {max min} : {min}}]
set table [open $reports/slack.txt w]
puts $table "$head\n"
puts $table [format "%-12s %-6s %-6s %-6s %10s %12s %8s" group check mode corner "WNS ps" "TNS ps" failing]
set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach group {"path delay" "gated clock" asynchronous} {
  if {[sta::is_path_group_name $group]} {
    lappend groups $group
  }
}
foreach group $groups {
  foreach delay $delays {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    if {![string is double -strict $worst]} {
      stop "$group $check: the worst slack '$worst' is no number"
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -slack_max 0 \
      -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $table [format "%-12s %-6s %-6s %-6s %10.1f %12.1f %8d" $group $check $mode $corner $worst $total $failing]
    check "$group $check slack" $worst 0.0 [expr {$worst >= 0.0}]
    set path_report $reports/${check}_[string map {" " _} $group].txt
    write_text $path_report $head
    report_checks -path_delay $delay -path_group [list $group] -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $path_report
  }
}
close $table

# CLOCK TREES
# A sink's arrival is its clock's rising edge, late for insertion and early
# for the other end of the skew, with the derates of the constraints, and
# counts from the edge at the source, so the port's driving cell is in it.
# Skew is the latest arrival less the earliest early one, as in the stage
# reports, so the common path's derate is not credited back.
set top_limits [clock_settings flow/cxl_rx/clock.tcl]
set partition_limits [clock_settings flow/cxl_rx_port/clock.tcl]
set clock_file [open $reports/clocks.txt w]
puts $clock_file "$head\n"

# Every register clock pin of core_clk at both levels, SRAMs' among them,
# is a balanced sink unless the skew schedule names it. The clock gates'
# clock pins count for insertion only: each sits a stage ahead of the flops
# that it clocks, and a clock-gating check times its enable.
set registers [clock_sinks core_clk]
foreach port $ports {
  if {![llength [lsearch -all -glob [lmap pin $registers {get_full_name $pin}] u_port$port/*]]} {
    stop "core_clk reaches no register inside u_port$port"
  }
}
set gates {}
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name=~ICG*" *] -filter "is_clock==1"] {
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend gates $pin
  }
}
set schedule_groups [expr {[llength $schedule] ? [dict get $schedule groups] : {}}]
lassign [schedule_sinks $schedule_groups $registers] scheduled unmatched
set scheduled_names [dict create]
dict for {group sinks} $scheduled {
  foreach pin $sinks {
    dict set scheduled_names [get_full_name $pin] $group
  }
}
set balanced {}
foreach pin $registers {
  if {![dict exists $scheduled_names [get_full_name $pin]]} {
    lappend balanced $pin
  }
}
if {![llength $balanced]} {
  stop "the skew schedule leaves no balanced sink of core_clk"
}
measure_tree $clock_file core_clk [concat $registers $gates] $balanced \
  [dict get $top_limits insertion core_clk] [dict get $top_limits skew core_clk]

# SCHEDULED GROUPS
# A group's offset is the median late arrival of its sinks less the
# balanced latency, the mean late arrival over the balanced register sinks.
# Every sink stays within 150 ps of that latency at every corner. The
# planned offsets are given at SS, so the tolerance is checked there only.
set balanced_latency [expr {[tcl::mathop::+ {*}[lmap pin $balanced {arrival $pin arrival_max_rise}]] /
  double([llength $balanced])}]
set offset_limit 150.0
set found_port_registers [port_registers]
puts $clock_file "core_clk skew schedule"
if {![llength $schedule]} {
  puts $clock_file "  $schedule_path does not exist, so no sink is scheduled and every register sink is balanced"
} else {
  puts $clock_file [format "  %s, groups %d, tolerance %.1f ps at SS" $schedule_path [dict size $schedule_groups] \
    [dict get $schedule tolerance]]
}
puts $clock_file [format "  balanced latency %.1f ps, the mean late arrival over the %d balanced register sinks" \
  $balanced_latency [llength $balanced]]
set directions [dict create input 0 output 0 both 0]
dict for {name direction} $found_port_registers {
  dict incr directions $direction
}
puts $clock_file [format "  port registers %d, of which %d take a top input, %d drive a top output and %d both" \
  [dict size $found_port_registers] [dict get $directions input] [dict get $directions output] \
  [dict get $directions both]]
puts $clock_file "  traced from the top's ports other than its clocks, scan_en, scan_in and scan_out, through the partitions' pins"
dict for {group entry} $schedule_groups {
  set sinks [dict get $scheduled $group]
  set planned [dict get $entry offset]
  puts $clock_file [format "  %s: %d sinks, planned offset %+.1f ps" $group [llength $sinks] $planned]
  puts $clock_file "    serves: [dict get $entry serves]"
  foreach pattern [dict get $entry pins] {
    set count [llength [lsearch -all -glob [lmap pin $sinks {plain_name [get_full_name $pin]}] [pin_pattern $pattern]]]
    puts $clock_file [format "    %6d sinks  %s" $count $pattern]
  }

  set offsets {}
  set worst {}
  set worst_name {}
  foreach pin $sinks {
    set offset [expr {[arrival $pin arrival_max_rise] - $balanced_latency}]
    lappend offsets $offset
    if {$worst eq "" || abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [get_full_name $pin]
    }
  }
  if {[llength $offsets]} {
    set measured [median $offsets]
    set plan_error [expr {abs($measured - $planned)}]
    puts $clock_file [format "    measured offset %+.1f ps (median), from %+.1f to %+.1f ps over the sinks" \
      $measured [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    puts $clock_file [format "    farthest sink %+.1f ps  %s" $worst $worst_name]
  } else {
    set plan_error {}
    puts $clock_file "    no sink, so no offset is measured"
  }

  # The worst path on each side of the group: into its sinks' cells and
  # out of them, setup at SS and hold at FF. Without the offset its sinks
  # would come at the balanced latency, which moves the slack into them by
  # the offset one way and the slack out of them the other.
  if {[llength $offsets]} {
    set cells [get_cells -of_objects $sinks]
    set delay [expr {$corner eq "FF" ? "min" : "max"}]
    set sign [expr {$delay eq "max" ? -1 : 1}]
    foreach {side arguments side_sign} [list into [list -to $cells] 1 "out of" [list -from $cells] -1] {
      set path [lindex [find_timing_paths -path_delay $delay {*}$arguments -sort_by_slack] 0]
      if {$path eq ""} {
        stop "no $delay path $side the group $group"
      }
      set slack [get_property $path slack]
      puts $clock_file [format "    %s %s: slack %+.1f ps, %+.1f ps without the offset, %s to %s" \
        [expr {$delay eq "max" ? "setup" : "hold"}] $side $slack [expr {$slack + $sign * $side_sign * $measured}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

  set ports_in_group {}
  foreach pin $sinks {
    set name [plain_name [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $found_port_registers $name]} {
      lappend ports_in_group "$name ([dict get $found_port_registers $name])"
    }
  }
  puts $clock_file "    port registers in the group: [llength $ports_in_group]"
  foreach name [lrange $ports_in_group 0 9] {
    puts $clock_file "      $name"
  }
  if {[llength $ports_in_group] > 10} {
    puts $clock_file "      and [expr {[llength $ports_in_group] - 10}] more"
  }

  check "$group unmatched patterns" [llength [dict get $unmatched $group]] 0 \
    [expr {![llength [dict get $unmatched $group]]}] count
  check "$group offset" [expr {[llength $offsets] ? abs($worst) : ""}] $offset_limit \
    [expr {[llength $offsets] && abs($worst) <= $offset_limit}]
  if {$corner eq "SS"} {
    check "$group plan error" $plan_error [dict get $schedule tolerance] \
      [expr {$plan_error ne "" && $plan_error <= [dict get $schedule tolerance]}]
  }
  check "$group port registers" [llength $ports_in_group] 0 [expr {![llength $ports_in_group]}] count
}
puts $clock_file ""

# Each link clock's tree lies inside its partition. The specification's
# 350 ps cap on its insertion has no setting of its own.
foreach port $ports {
  set registers [clock_sinks lnk${port}_clk]
  measure_tree $clock_file lnk${port}_clk $registers $registers 350.0 [dict get $partition_limits skew lnk_clk]
}
close $clock_file

# SUMMARY
write_text $reports/summary.txt "$head\n\n[join $::summary "\n"]"
puts [join $::summary "\n"]
if {$::failures} {
  puts "flat timing $mode $corner: $::failures checks FAIL"
  exit 1
}
puts "flat timing $mode $corner: PASS"
exit 0
